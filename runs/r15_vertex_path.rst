r15: the per-vertex path outside the tree, third power attempt
==============================================================

r15 is the third attempt on the position-only ratio. It took the gated RTL
with four changes to the per-vertex path from synthesis to the clock tree,
on branch ``pos3`` (commits d519015 to eb3e86f) at 4 threads, with the flow
as r14 left it. Those RTL changes are not merged into the released design,
because they were measured after the routed release run r16 had started and
close less than half of the gap, so the routed block keeps the RTL of r13
and r14. Like r11 and r13 it was judged after the tree with wires estimated from
placement.

Cause
-----

After r13, 2.61 mW of the 8.21 mW position-only run was the tree with its
gates and 0.63 mW was leakage, so about 5 mW was the dynamic power of the
other cells. We gave every cell of r13's position-only run to the register
or named net that it feeds, counted flops and hold buffers where they load,
and looked for switching that does no work on a position stream. Four groups
stood out:

* the generic bank's 1,024 isolation gates took 0.16 mW, because every
  position beat on ``pl_word`` reached their inputs,
* the block-buffer write data took 0.15 mW, because the bus went from the
  position row to the idle lane row and back at every row write,
* the predictor's cycle 0 residual register, its select and its hold
  buffers took 0.31 mW, for a plain copy of the decoder's row register,
* the position adders with their bypass select took 0.47 mW in a
  Kogge-Stone tree of 49 prefix cells per axis.

Fix
---

The unpacker now loads the beat into ``pl_generic_word`` and
``pl_position_word``, each only for a group that keeps a plane of its kind.
The decoder's row register loads on the take of a row's first vertex and
holds through the three takes after it, so the predictor reads each residual
straight into its cycle 1 register and the cycle 0 copy goes. The adder is a
Sklansky tree of the same four levels (32 prefix cells per axis), and the
block-buffer write data stays on the row bus unless a lane row is written.
Throughput, the loop and the latency of six cycles are unchanged
(``vertices_per_cycle`` 1.0159 in ``test=positions``, as before).

Power
-----

scripts/power_ratio.sh on 4_cts.odb::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2638.0     2902      16.7091       0.6309      20.1212      35.9879    100.0%
    positions      1375.0     1513       7.2752       0.6863       8.2579      35.8921    100.0%
    idle           2727.0     3000       1.9675       0.7301       1.6178       0.9023    100.0%

    idle / full_load at SS: 11.8% (target at most 15%, TT 8.0%): PASS
    positions / full_load at SS: 43.5% (target at most 35%, TT 41.0%): FAIL

=====================  =========  =========
figure, SS             r13        r15
=====================  =========  =========
full load              17.21 mW   16.71 mW
positions              8.21 mW    7.28 mW
idle                   2.02 mW    1.97 mW
clock tree, positions  2.68 mW    2.51 mW
idle / full            11.7%      11.8%
positions / full       47.7%      43.5%
=====================  =========  =========

Split by unit (scripts/power_units.py, flops and logic together, tree
buffers given to the unit that they clock, mW at SS):

==================  =========  =========  =========  =========
unit                full load  full load  positions  positions
                    r13        r15        r13        r15
==================  =========  =========  =========  =========
bit-plane decoder   5.153      4.890      2.118      1.967
predictor           1.009      0.908      1.814      1.608
block buffers       1.871      1.685      0.859      0.689
unpacker            1.139      1.242      0.637      0.671
port buffers        1.015      1.031      0.854      0.518
==================  =========  =========  =========  =========

By group in the position-only run, the generic isolation gates fell from
0.156 to 0.015 mW, the write data from 0.151 to 0.030 mW, the residual path
(both residual registers and the select) from 0.409 to 0.316 mW and the
adders from 0.465 to 0.398 mW. That is 0.42 mW, and with the plane-16 select
and the position isolation gates, which no longer see generic beats, 0.49 mW.
The port buffers row holds the repair buffers that scripts/power_units.py
cannot place in a unit. In r13 the largest of them fanned out the residual
select, and together they fell from 0.49 to 0.26 mW. The unpacker's second
plane register costs 0.03 mW more in the position-only run and 0.10 mW more
at full load.

r15 also ran with r14's tree step, and r14 has no power run of its own, so
the two columns differ in the flow as well. Hold buffers fell from 6,718 to
5,340 and their power in the position-only run from 0.49 to 0.30 mW, of
which only about 0.04 mW went with the removed residual register. The tree
fell by 0.17 mW, partly because the residual register's leaf gate went. We
credit the RTL with 0.5 to 0.7 mW of the 0.94 mW, and the rest to the flow.

Timing after the tree
---------------------

From 4_cts_repaired.rpt::

    tns max -1068.5
    worst slack max -71.9
    worst slack min -61.4
    Clock tree: 5 delay cells on cfg_clk, mean arrival 548.8 ps against 557.9 ps on clk
    [INFO RSZ-0032] Inserted 5340 hold buffers.

The worst setup and hold paths both run from ``scan_in[2]`` into
``u_regs.cmd_addr[1]``, a path that only the flow's free scan enable times,
as in r14. The worst core path is -40.2 ps in the lanes (r14: -35.2 ps). The
position loop's worst path, from the ``u_hist_a`` read through the bypass and
the Sklansky adder into ``ring[3]``, has 3.3 ps at SS in a report_checks
run on 4_cts.odb. Design area is 15,252 um² (66%).

Function checks
---------------

``signoff run signoff/vsd.toml --only lock,design,bench,coverage,mutants``
gave SIGNOFF PARTIAL with design, bench (16 of 16), coverage (100% of lines
and branches) and mutants (96.7%, control 90.0%) passing, and lock not
applicable in this worktree. The three surviving mutants are the ones that
the main branch's run leaves. Two change only power (``idle_open`` stuck at
1, ``read_ce`` set at reset), and one adds a head write to a position slot
that a later plane or the slot mask always covers. No bench can tell them
apart, so no test was added.

Not run
-------

Global and detailed routing, extraction, equivalence and the rest of
sign-off were not run on r15. The ratio misses by 8.5 points after the tree,
so routing would not change the verdict. This was the last of the three
attempts. The position-only ratio stays open at 43.5%. What is left in the
per-vertex path is mostly useful work, and the remaining gap of about
1.4 mW lies in the tree branches that stay clocked on a position stream
(2.51 mW) and in the input port's hold buffers.

Two more savings were found and not made. The 96 flops of
``u_regs.tab_desc_a`` and ``tab_desc_b`` sit on the ungated root clock,
because synthesis mapped them with a synchronous reset and an enable and
gave them no leaf gate, and they take 0.11 mW in every workload. The input
port register's 1,175 hold buffers, partly ahead of the ``in_valid`` AND,
toggle with the bench's data on ``in_data`` even at idle (0.33 mW in the
position-only run with the register itself).
