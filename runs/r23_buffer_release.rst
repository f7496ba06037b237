r23: the block-buffer release, from synthesis
=============================================

Cause and fix
-------------

``vsd_blk_buf`` formed ``released`` from the registered row counts, so a
buffer's first read command came only in the cycle after its last row
write. Reads are registered, so the buffer was freed one cycle after its
last read command and took its next first write a cycle later. Each buffer
turned over in 2B + 1 cycles for a block of B beats, and a stream of short
blocks lost one output cycle per pair of blocks. On the new short case of
the bench (200 blocks of one generic component, four beats each, every
Rate condition met) the release 1.0 RTL reads::

    FIGURE short_words_per_lane_cycle 0.8899
    BENCH FAIL: short: 0.8899 words per lane per cycle, below 0.95

Since commit b3d5849 a buffer is also released when this cycle's lane
write brings its row count to the goal, or when ``pw_done`` names it. The
write is in the macro at the end of that cycle and the registered read one
cycle later, so the read sees it. Commit f53727f declares ``lane_write``
ahead of that first use, where b3d5849 had left it an implicit net (a
Verilator lint warning, which the bench build does not show). Every bench
run passes, and the short case, full load and the wide case all read
1.0000. The sign-off fault ``late_release`` plants the old release and
must see the wide run fail.

The change puts the lane and position write valids on the drain's issue
logic in the same cycle. After the clock tree, with placement parasitics
at SS, the worst path into the drain registers (``drain_row``,
``drain_sel``, ``busy``, ``read_cmd``, ``read_addr``, ``read_ce``) runs
from ``u_pos_pred.c1_valid`` through ``pw_valid`` and meets with 140.5 ps
to spare, so it is not near the critical paths. This was read by
``report_checks -to`` on those registers' inputs in an OpenROAD session on
``4_cts.odb``, a script that is not part of the repository.

The run
-------

r23 is ``make signoff NUM_CORES=12 CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit f53727f with an empty build folder (15 cores, 48 GB).
A first start from commit b3d5849 was stopped in placement when the
implicit net was found, and its build folder was emptied. Stage figures
against r21, which built release 1.0's RTL with the same flow files at 14
threads (runs/r21_clean_run.rst)::

    stage                   r21 (release 1.0 RTL)            r23 (this RTL)
    synthesized cells       49,579                           49,673
    hold endpoints, tree    1,313                            1,328
    hold mending            35 delay cells, +0.12 ps         0 delay cells, +5.01 ps
    global route            0 overflow, 645,799 um           0 overflow, 642,338 um
    design area, route      15,242 um2 (66%)                 15,241 um2 (66%)
    detailed route          29,536 5,176 3,813 148 3 1 0     29,519 4,916 3,547 121 3 2 2 0
    wire length, vias       522,358 um, 747,766              517,557 um, 742,060
    detailed route time     2 h 37 min, 27.3 GB (14 threads) 1 h 52 min 29 s, 26.0 GB (12 threads)

Synthesis to the end of detailed routing took 2 h 45 min (13:28 to 16:13
UTC). The routed block is shown in runs/img/r23_route.png.

ECO stage
---------

The ECO stage read the new block's extracted wires and repaired it as it
did r16's, with different counts. From its log::

    ECO: setup round 0, 334 cells on paths within 8.0 ps, 301 to SLVT
    ECO: after the swaps: {setup slow} 12.9 {hold slow} 0.4 {setup fast} 256.5 {hold fast} -5.8 {setup endpoints} 0 {hold endpoints} 17 slew 0 capacitance 0 fanout 0
    ECO: clock clk, mean register arrival 539.5 ps, 464 port registers, latest +98.4 ps
    ECO: clock clk after 26 moves and 3 buffers removed: mean 538.1 ps, port registers -46.7 to +27.0 ps
    ECO: slew on net7582, 1 pins up to 315.6 ps: eco_slew_014440 at (80.9, 30.1) um drives 1 of its 2 loads on eco_slewnet_014439
    [INFO RSZ-0032] Inserted 371 hold buffers.
    ECO: shift-mode hold -0.4 ps at port scan_out[12], left as it is
    ECO: 56144 wires destroyed, every signal net is routed again from its guide

==============================  ======================  ======================
ECO repair before its routing   r21 (release 1.0 RTL)   r23 (this RTL)
==============================  ======================  ======================
SLVT swaps on paths within 8 ps 856                     301
setup at SS after the swaps     +12.9 ps                +12.9 ps
hold at FF after the swaps      -8.3 ps                 -5.8 ps
clock pin moves                 10                      26
clock slew fixes                5                       6
slew splits                     8                       8
shift-mode hold cells           32                      59
==============================  ======================  ======================

The port registers of ``clk`` end at -46.7 to +27.0 ps of the mean register
arrival in the flow's timing, where r21 had -32.1 to +35.9 ps. The early
end is 1.2 ps past the 45.5 ps limit (5% of the period) in the flow's
timing, which sign-off has not yet read on this block. The shift-mode hold step left one miss
of -0.4 ps at ``scan_out[12]``, an output port, which the step does not
mend.

The routing round destroyed 56,144 wires and routed every signal net again
from its guide: 29,309, 4,833, 3,385, 110, 4, 1, 1 and 0 violations,
524,267 um and 749,497 vias. The whole ECO stage took 107.0 min at 12
threads, at a peak of 27.5 GB. Its timing on the extracted wires::

    ECO: figure                 before   repaired     routed    swapped
    ECO: setup slow              -35.7       10.7      -52.3       12.5
    ECO: hold slow                 0.4        3.7       -4.0       -4.0
    ECO: setup fast              256.5      237.2      251.7      251.7
    ECO: hold fast                -5.8       -1.6       -5.9       -5.9
    ECO: setup endpoints            30          0          7          0
    ECO: hold endpoints             35          3         37         38
    ECO: slew                        0          0         12          0

The swaps on the new wires mended setup and slew, but hold came out of the
routing round 5.9 ps short at FF and 4.0 ps at SS on 38 endpoints, where
r19's round left -0.3 ps. The eco-vt stage found two launching registers or
leaf clock buffers to move to RVT and left hold at -5.9 ps::

    ECO-VT: swaps: 0 off SLVT by rule, 0 to SLVT for setup, 2 launching registers or their clock buffers to RVT for hold
    ECO-VT: hold                   -5.9       -5.9
    ECO-VT: hold endpoints           38         38

Final stage, views and sign-off
-------------------------------

The final stage, the views and ``signoff run --record`` (s14) ran on from
there, with ``make own-checks`` beside them. The checkout was at commit
f53727f, whose view scripts still resolved the functional SDC from
``vsd_func.sdc`` alone, and whose sign-off configuration had no fault.
Those views passed their own read-back and arc comparison (80 arcs a
corner, none beyond tolerance, the slowed copy failed by 68.9 ps). s14::

    SIGNOFF FAIL vsd (not signed off): 26 passed; failed: slack, clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record
    fail hold/func/FF: -0.003105 ns (at least 0), u_prefix.lr_data[209]$_DFFE_PP_/QN to u_blk_buf.u_ram1.u_macro/wd_in[209]; 9 of 34403 endpoints miss, by 0.01398 ns in all
    fail hold/shift/FF: -0.005869 ns (at least 0), u_regs.cmd_wdata[1]$_DFFE_PN_/QN to u_regs.tab_desc_a[4]$_SDFFCE_PP0P_/D; 30 of 34411 endpoints miss, by 0.05955 ns in all
    fail port_skew/func/SS/clk: 0.065984 ns (at most 0.04545), u_in_fifo.ready_q$_SDFF_PP0_/CLK at 0.5692, mean 0.5032; 161 of 466 port registers over
    fail port_skew/func/TT/clk: 0.046039 ns (at most 0.04545), u_in_fifo.ready_q$_SDFF_PP0_/CLK at 0.4157, mean 0.3697; 1 of 466 port registers over

``rebuilt`` failed because the committed views were still r20's. Its
mutant check, on the bench of f53727f, which had no short case yet, let a
third mutant survive: 95, ``lane_sel`` inverted in the new release term.
The bench of commit bcb881d and later catches it (29 of 30 and 19 of 20
caught, survivors 27 and 104, on commit 3fda1fe).

The own checks on the same database: scan shift through all 16 chains,
four-state simulation, floorplan, gating, SLVT share and SLVT on the clock
pass, the idle ratio is 12.3% at SS (TT 8.3%) and passes, and the
position-only ratio is 48.7% at SS (TT 46.2%) and fails, as it has since
r16.

==========================  ========================  ========================
figure                      s12 (r19, release 1.0)    s14 (r23)
==========================  ========================  ========================
setup, SS / TT / FF         +8.7 / +172.6 / +248.6    +12.5 / +171.9 / +251.5
hold, FF (func, shift)      +0.3, +0.3                -3.1, -5.9
hold, SS                    +21.0                     +17.8
port skew of clk, SS        38.0                      66.0 (limit 45.5)
clock slew, TT              47.9                      48.7
worst slew, SS              0.3664 ns (6 pins over)   0.3188 ns (none over)
IR drop                     1.67%                     1.74%
power, full load, SS        77.40 mW                  77.33 mW
placed cells                59,144                    59,121
==========================  ========================  ========================

Timing figures are in ps. The ECO's slew split cleared the slews, as it did
in r20. Hold and port skew are new misses on this layout. The port
registers of ``clk`` came out of the ECO's 26 clock-pin moves at -46.7 to
+27.0 ps of the flow's mean (538.1 ps), while sign-off's mean is 503.2 ps
at SS, so 161 of the 466 port registers lie more than 45.5 ps from it. The hold
misses are on the wires of the routing round.

Views and s15
-------------

The views were rebuilt on the same final database with the view scripts of
commit a6e6a77 (``make view-files`` in a checkout of that commit), which
resolve each mode's SDC from every file that sign-off reads for it. They
passed every step, the arc comparison as above and the read-back of both
SDCs, which times each path group at each corner as sign-off's files do::

    SS  max  path delay   read back    140.428 ps, sign-off    140.428 ps  ok
    FF  min  clk          read back     -3.105 ps, sign-off     -3.105 ps  ok
    build/views_new/vsd_func.sdc reads back alone and times as constraints/vsd_func.sdc then constraints/vsd_func_scan.sdc

The same check on the functional SDC of s14's views, resolved from
``vsd_func.sdc`` alone, fails on this database. The ``scan_in`` paths into
the ``cfg_clk`` flops are then bounded by the 909 ps crossing bound::

    SS  max  path delay   read back   -151.148 ps, sign-off    140.428 ps  DIFFERS
    TT  max  path delay   read back     45.695 ps, sign-off    399.294 ps  DIFFERS
    FF  max  path delay   read back    152.111 ps, sign-off    544.282 ps  DIFFERS
    ERROR: build/views_oldcheck/vsd_func.sdc times 3 corner, side and path group(s) otherwise than constraints/vsd_func.sdc then constraints/vsd_func_scan.sdc

The check compares the worst slack of each path group, not each endpoint.
It times the three corners in one session, where sign-off times one corner
a session, and its shift-mode hold at FF (+2.4 ps) differs from sign-off's
(-5.9 ps), whose scan-flop D-pin hold checks the flow's OpenSTA drops under
case analysis (runs/r17_eco_routing.rst).

The LEF and Liberty went into ``views/``, and ``signoff run --record``
(s15) ran from the same checkout with them in place and with the pending
rows for hold and port skew::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  gatesim      24 of 24 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 457 s
    OPEN  slack        34 of 36 items passed, 168 s
    OPEN  clocks       14 of 16 items passed, 749 s
    PASS  faults       1 of 1 items passed, 52 s
    SIGNOFF OPEN vsd (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, record

Every figure of s14 stands, and the bench with the short case passed on
the RTL and on the netlists. The fault ``late_release`` failed the wide
run as it must, and the mutant check left survivors 27 and 104 only.
``runs/signoff.csv`` holds s15's figures.

What was not done
-----------------

Hold and port skew were not mended. Both need a stage on the routed
database: hold cells placed and routed on the 39 endpoints without a new
routing round of every net, and the port-register moves judged against
the mean arrival that sign-off reads. Neither was tried. The new path
through ``pw_valid`` into the drain registers was read only after the
clock tree, not on the extracted wires; setup at SS on the final database
is +12.5 ps on an unrelated path in ``u_bitplane``. The views of s14 came
from the old view scripts and were not kept.
