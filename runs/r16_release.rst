r16: the gated RTL routed, release 1.0
======================================

r16 is the first routed build of the gated RTL and the release run. It ran
``make signoff NUM_CORES=12 CORES=12`` from a clean clone of commit c0b79d3
with an empty build folder, so every stage from synthesis on was built there
at 12 threads. That pass stopped in the views (the GDS stream lacked the RVT
cells). A second ``make signoff`` in the same checkout at commit 9a85d01, with
that fixed and the ECO's setup swaps added, reused every stage through
routing by its hash and ran the ECO stage, the final report, the views,
sign-off (s08) and the own checks.

Two flow changes came with it, both from r14's database.

Scan chains by clock gate
-------------------------

Hold repair in r14 put 6,771 buffers into the gated RTL. The roots of 2,675
of its buffer chains were scan inputs, and every one of those was a hop
between flops of two synthesized clock gates::

    hops inside one gate's branches        3,515    19 with hold buffers
    hops between two gates' branches      12,979    2,644 with hold buffers

The skew between two leaf branches of the gated tree is what the hold
buffers made up. flow/scan_stitch.tcl still cuts the core into 16 bands and
snakes through each, but the flops of one clock gate now follow each other
in their chain, and the groups go in the order of their mean place along the
band::

    Scan stitch: 16538 flops (16507 on clk, 31 on cfg_clk) in 16 chains
    Scan stitch: lengths 1033 1034, 4 lockup latches, 4 synchronizer first stages kept off the chain ends
    Scan stitch: 93323 um of flop to flop distance, 1390 hops between clock gates, 0 enables moved to scan_en

The chains are four times longer in wire (23,200 um in r14), which global
routing took without overflow.

The flow's free scan enable also timed ``scan_in[0]`` into the register-port
flops that head chain 0 as a crossing from ``clk``, with the core clock's
input delay (-78.1 ps in r14). The flow SDC now drops that setup check when
the scan controls are free, since only the shift mode loads those flops from
``scan_in``. Sign-off's functional mode still timed them, as s08 showed
below, and needed a bound of its own for them.

Clock tree and global route
---------------------------

Synthesis gave 49,579 cells, as in r11. After the tree, hold repair found
1,313 endpoints short of hold (the worst at -131.6 ps on input-port
registers) and the mending step left +0.1 ps::

    Clock tree: 4 delay cells on cfg_clk, mean arrival 524.6 ps against 562.1 ps on clk
    Hold mending: 35 delay cells, worst hold 0.11976530925999732 ps
    Leakage recovery: 32036 cells on RVT, 50 returned to LVT

===========================  ==============  ==============
figure                       r14             r16
===========================  ==============  ==============
hold buffers after the tree  6,771           3,437
roots on scan inputs         2,675           222
hold buffers, global route   not run         3,647
===========================  ==============  ==============

The 1,950 other roots of hold buffers sit mostly on the input ports' paths
to their port registers, as in r14. Global routing ended with no overflow
(645,799 um of wire, M2 at 44%), and its repair left +0.13 ps of setup at SS
and +5.0 ps of hold at FF with the estimated wires. The tree step's report
(4_cts_final.rpt) is written before the project's POST_CTS hook and still
shows the slack from before repair.

Power after the tree
--------------------

scripts/power_ratio.sh on r16's 4_cts.odb, wires from placement::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2638.0     2902      17.3037       0.6045      20.8973      35.9879    100.0%
    positions      1375.0     1513       8.2600       0.6561       9.5268      35.8819    100.0%
    idle           2727.0     3000       2.0361       0.7017       1.7367       0.9023    100.0%

    idle / full_load at SS: 11.8% (target at most 15%, TT 8.3%): PASS
    positions / full_load at SS: 47.7% (target at most 35%, TT 45.6%): FAIL

That is r13's figure again: the scan order took half of the hold buffers but
only 0.02 mW of the position-only run (0.50 mW in r13, 0.48 mW in r16), since
the buffers that went sat on scan inputs, which toggle only with their
launching flop. Since the flow's hold buffers moved the position-only run by
so little between r13 and r16, most of r15's 0.94 mW saving (7.28 mW, with
r14's flow) is likely its RTL's. That was not measured with one flow.

Detailed route
--------------

Detailed routing ended with no violation after seven iterations, in 2 h 15
min (8,105 s for the router) and 26.4 GB at 12 threads::

    iteration    0       1      2     3    4   ...
    violations   29,536  5,176  3,813 148  3   1, 0

The first iteration found more than r10's (22,947), which we put down to the
longer scan wires.

ECO
---

The extracted wires turned global route's +0.13 ps into -63.4 ps at SS on
114 endpoints, the worst on ``u_bitplane.gr_code``. Those paths start at the
``row_select`` flops, whose select nets placement had buffered with chains of
BUFx3 cells at 130 to 200 ps of slew, and one 75 ps wire between two of them.
The capture clock also comes 44 ps ahead of the launch there, since the
launching flops hang below six delay buffers that balance the generic bank's
branch. At global route the estimated wires had hidden both.

The ECO stage now takes every cell of a path within 8 ps of setup to its
SLVT twin, which keeps every wire (flow/eco.tcl). A trial on the final
database of the first pass gave +0.9 ps with no margin asked, and the stage
itself::

    ECO: setup round 0, 878 cells on paths within 8.0 ps, 856 to SLVT
    ECO: 870 threshold-voltage swaps, no cell added or moved, no net routed again
    ECO: figure                 before      after
    ECO: setup slow              -63.4       12.9
    ECO: hold fast               -11.8       -8.3
    ECO: setup endpoints           114          0
    ECO: hold endpoints             16         10
    ECO: slew                       12          6
    ECO: 3.4 min at 12 threads

These are the flow's figures with its free scan controls. The ten hold misses
at FF are five ``cfg_clk`` to ``clk`` crossings of the register port (at most
-8.3 ps, into ``u_regs.errors``, ``core_rdata``, ``tab_desc_a`` and the
request synchronizer), two ``u_prefix.high_data`` flops, two block-buffer
write-data pins and one scan input, each already on RVT cells up the path.
The six slews sit on two repair-buffer nets of 11 and 14 loads
(``net8561``, ``net9067``) whose SLVT drivers still leave up to 364 ps at the
farthest pins. Both need new buffers and so a routing round, which the stage
leaves out (``VSD_ECO_ROUTE = 0``). One more attempt, which let the hold swaps
take the launching register to RVT, was reverted: the stage then undid every
hold swap for the setup it cost.

Sign-off (s08 to s10)
---------------------

s08 is the sign-off command inside that ``make signoff``, at commit 9a85d01
(the flow of c0b79d3, the ECO's setup swaps and the GDS stream with the RVT
cells)::

    SIGNOFF FAIL vsd (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt, record;
    not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because ``views/`` still held r10's views, and ``record``
because ``runs/signoff.csv`` held r10's figures. Setup failed by 100.7 ps on
four paths from ``scan_in`` into the register-port flops that head chain 0:
their input delay starts at the core clock's mean register arrival (535 ps
at SS), so the 909 ps crossing bound of the functional SDC is spent before
the port. Sign-off's functional mode now reads constraints/vsd_func_scan.sdc
after the main file. The database was not touched.

s09 ran ``signoff run signoff/vsd.toml -j 12 --record`` in the same checkout at
commit 8843862, with r16's views committed and the pending list brought to
s08, and a setup false path there. It was stopped once ``constrained``
failed on it, because every path that crosses between the clocks must keep
a bound. The file now bounds those paths by the ``cfg_clk`` period, which is
all they need in a mode whose chains carry no data, and the shift mode times
them at 100 MHz. The flow's copy of vsd_func.sdc, which the database was
built from, still drops their setup check while the scan controls are free.

s10 is the same run at commit 9549114. Its figures are in ``runs/signoff.csv``.

    SIGNOFF OPEN vsd (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, levels, faults, record

===========  ==========================================  ==========================================
check        s07 (r10 after the ECO)                     s10 (r16)
===========  ==========================================  ==========================================
slack        setup +15.7 ps, hold -2.2 ps at FF          setup +12.9 ps at SS; hold -1.6 ps at FF
                                                         (functional, 5 endpoints) and -8.3 ps at FF
                                                         (shift, 11 endpoints): open
electrical   pass after the ECO                          6 pins over 0.32 ns, worst 0.3751 ns: open
clocks       clock slew 29.5 ps, port skew 25.1 ps       clock slew 92.1 ps at TT on 20 pins, port
                                                         skew 94.5 ps at SS: open
ir           1.72%                                       1.67% (10.5 mV) at SS
power        82.65 mW at SS, full load                   77.30 mW at SS, full load
goals        test=wide 0.9399: open                      test=wide 0.9924: pass
others       pass                                        pass (lvs, drc, routing, gatesim, rtl,
                                                         equiv, mutants, coverage, grid, macros,
                                                         crossings, rebuilt, record)
===========  ==========================================  ==========================================

The port skew comes from the gated tree. The port registers of the input
and reference streams hang below the unit gates and are clocked up to
95 ps after the mean register arrival at SS, while the tree step's skew
buffers only delay port registers that are early. The same lateness made
the input ports' hold paths 131 ps short before repair, which is where most
of the 3,647 hold buffers went. The clock slew is one upper-level tree net,
``clknet_2_3_0_core_clk_regs``, on which the tree builder hung 12 predictor
flops 30 um apart. Both need the clock tree built again, which did not fit
the session after this run.

Own scripts
-----------

``make own-checks`` ran inside the same ``make signoff``::

    scan_shift: PASS (16 chains of 1,033 and 1,034 flops, 4 lockup latches)
    sim_4state: PASS
    gated share: 99.1% (target at least 90%)
    SLVT cells: 1481, share 2.5% (target at most 32%)

check_floorplan failed twice there, both in the script: it looked for the
synthesized database beside the ECO's, and its chain tracing stopped at
eight cells on a scan hop with more hold buffers than that. Both were
fixed (commit 8c3500e), and the fixed check on the same database gave::

    PASS utilization: die 220.860 x 110.430 um (24390 um2, frozen outline 220.86 x 110.43, at most 24390), 55.7% of the 22977 um2 core (54% at RTL freeze)
    PASS scan_chains: 16 of 16 chains run from scan_in to scan_out (lengths 1033 1033 1033 1033 1033 1033 1034 1034 1034 1034 1034 1034 1034 1034 1034 1034)
    check_floorplan: 0 failed

scripts/power_ratio.sh on the final database with the flow's SPEF, inside the
same ``make signoff``::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2638.0     2902      17.8576       0.6798      21.4619      35.9879    100.0%
    positions      1375.0     1513       8.6536       0.7515       9.9052      35.8819    100.0%
    idle           2727.0     3000       2.1543       0.8021       1.7731       0.9023    100.0%

    idle / full_load at SS: 12.1% (target at most 15%, TT 8.3%): PASS
    positions / full_load at SS: 48.5% (target at most 35%, TT 46.2%): FAIL

Routed, every workload reads about 4% above its figure after the tree, and
the ratios move by less than a point. The idle ratio is met on the routed
design for the first time (22.3% in s05 on the frozen RTL). The
position-only ratio stays open after three attempts, at 48.5% routed with
this RTL and 43.5% after the tree with r15's.

``make clock-report`` (one corner a session, with the final SPEF) gave::

    corner  clock    registers  min      mean     max      skew    port registers
    SS      clk      16,507     484.6    535.0    644.9    160.3   -32.9 to +95.7 from the mean
    SS      cfg_clk  35         445.6    454.6    468.5    22.9    -9.1 to +13.5
    FF      clk      16,507     278.6    310.2    372.9    94.3    -21.6 to +55.3
    FF      cfg_clk  35         240.7    246.7    254.8    14.1

The latest port registers are ``u_ref_port.port_data``, and no clock gate is
on a port path. The ungated ``clk`` registers (128, those that watch the
ports and the register port) arrive at 611.5 ps on average at SS, 76 ps after
the mean. r10 on the frozen RTL reached its registers between 335.6 and
410.5 ps at SS (s05), so the gated tree costs about 125 ps of insertion and
twice the skew.

The whole ``make signoff`` took 91 min for this pass from the ECO stage on,
and exited with an error for the own checks that failed (check_floorplan
before its fix, and the position-only ratio).

Not run or not done
-------------------

* The ECO's routing round, which the remaining hold misses and slews need.
* A second build of the clock tree for the port skew and the clock slew.
* r15's RTL was not routed.
* ``signoff run --release``, since items are open.
