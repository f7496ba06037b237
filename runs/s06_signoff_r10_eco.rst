s06 and s07: sign-off of r10 after the ECO stage
================================================

The ECO stage ran on r10's routed database at 12 threads in a checkout of
the ECO branch (r10's flow with the stage, the swap step of commit 96271f1
and ``VSD_ECO_ROUTE = 0``), reusing the routed stages by their hashes. It
swapped the BUFx2 that drives the scan-enable net of one clock gate and its
split copy to SLVT, and changed nothing else (runs/r10_fanout_bound.rst).
The final report and GDS then ran in the flow variant ``eco``::

    signoff run signoff/vsd.toml -j 12 --record --out build/signoff/s06

s06 read the pending list of s05, whose electrical row no longer had a
failure below it::

    FAIL  electrical   16 of 17 items passed, 155 s
            fail pending/slew/*: nothing fails under the pending row vsd:electrical:slew/*: remove the row
    SIGNOFF FAIL vsd (not signed off): 24 passed; failed: electrical; open: slack, goals

Every slew, capacitance and fanout item passed. With the row removed, s07
is the same run on the same database:

::

    OPEN  slack        34 of 36 items passed
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN vsd (not signed off): 25 passed; open: slack, goals; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

s07's pending list held the hold miss and, for this frozen RTL only, the
wide block at 0.9399. The repository's list leaves the latter out, since
the current RTL reads 0.9924 on that bench run.

===========  ===============================  ===============================
check        s05 (r10 as routed)              s06 and s07 (r10 after the ECO)
===========  ===============================  ===============================
electrical   2 scan-enable pins over, worst   pass
             0.3313 ns at SS
slack        setup +15.7 ps, hold -2.2 ps     unchanged: the hold miss is open
             at FF on one scan input
goals        test=wide 0.9399                 unchanged (the frozen RTL)
others       pass                             pass
===========  ===============================  ===============================

The own scripts were not run again after the ECO. They ran on r10 as
routed (s05), and the ECO changed one buffer's threshold voltage on the
scan-enable tree.
