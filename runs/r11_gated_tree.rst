r11: the gated RTL to the clock tree, first power attempt
=========================================================

r11 took the RTL with the architectural clock gates (the merge of the
gating, bank, loop and review branches, commit dcb294c) from synthesis to
the clock tree in the worktree of branch ``power``, at 8 threads. The flow
differs from r10 in four ways: RVT is loaded and cells with setup slack move
to it after the tree (flow/vt_recover.tcl), the tree builder was asked to
balance levels (``-balance_levels``, which this OpenROAD reports as obsolete,
CTS-0132, and ignores), the ``u_gate_*`` gates are not split, and registers
marked ``vsd_keep_mux`` keep a data mux in place of a clock gate. It is the
first of the three attempts on the position-only ratio, and it was judged
after the tree with wires estimated from placement, before any routing.

Synthesis gave 49,579 cells (r10: 45,935), with 438 clock gates, of which
12 are architectural. The clock report found no clock gate on a port path,
where s04 had five.

Power
-----

scripts/power_ratio.sh on 4_cts.odb (gate-level runs of the three workloads,
wires from placement, cells only)::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW
    full_load      2638.0     2902      17.9731       0.6822      21.6479
    positions      1375.0     1513       8.7285       0.7380      10.0136
    idle           2727.0     3000       2.2412       0.7874       1.8923

    idle / full_load at SS: 12.5% (target at most 15%, TT 8.7%): PASS
    positions / full_load at SS: 48.6% (target at most 35%, TT 46.3%): FAIL

===================  ================  ========================
figure, SS           s04 (r09 routed)  r11 (tree, placed wires)
===================  ================  ========================
full load            18.15 mW          17.97 mW
positions            9.99 mW           8.73 mW
idle                 4.12 mW           2.24 mW
leakage, full load   1.02 mW           0.68 mW
idle / full          22.7%             12.5%
positions / full     55.0%             48.6%
===================  ================  ========================

The r09 figures are routed and r11's are not, so the routed r11 would read
somewhat higher in every workload.

Split of the position-only stream (scripts/power_units.py, each combinational
cell and tree buffer given to the unit of the first named cell that it
reaches, mW at SS):

==================  ==========  =========  =====
unit                full load   positions  idle
==================  ==========  =========  =====
bit-plane decoder   5.646       2.359      0.574
predictor           1.064       1.916      0.032
input buffer        1.670       1.095      0.699
block buffers       1.919       0.902      0.040
port buffers        0.870       0.783      0.069
unpacker            1.175       0.668      0.031
registers           0.431       0.431      0.429
reference port      0.265       0.385      0.263
lanes               4.768       0.036      0.036
==================  ==========  =========  =====

By cell kind, the clock tree takes 3.16 of the 8.73 mW in the position-only
run, flops 2.23, hold buffers 0.45 and other logic 2.76. scripts/power_tree.py
splits the tree by the gate that roots each branch::

    branch root                               cells   full_load   positions        idle
    leaf gates                                 3812       3.443       1.188       0.433
    u_bitplane.u_gate_generic                   138       0.980       0.008       0.008
    port clk                                     90       0.592       0.592       0.592
    u_bitplane.u_gate_position                   63       0.427       0.439       0.004
    u_gate_idle                                  46       0.395       0.395       0.004

Cause
-----

Idle closes: only leakage, the root branches (0.59 mW) and the flops that
watch the ports are left. Position-only does not, for three reasons that the
split shows.

- The builder balances the root branch against the deeper gated branches
  by insertion delay. It put 128 delay buffers (BUFx12) on the root branch,
  0.74 mW in the position-only run, and clocked the root-clock registers,
  the port registers among them, 56 ps after the register mean (630.5
  against 574.3 ps), so that their inputs took hold buffers that toggle with
  the port data, 0.31 mW at idle.
- Every tree buffer is a BUFx12 (2,662 of them, 2.15 mW in that run).
- The per-vertex path outside the tree (predictor, position bank, input
  buffer, block buffers, port buffers) still costs about 5 mW.

Timing after the tree is not usable for routing. Worst setup is -526 ps,
because the step that mends hold where repair stops put six delay cells on
one register-port path without looking at its setup slack, and scan-enable
pins are up to 45 ps over the slew limit after their drivers moved to RVT.
Hold buffers number 6,560 (all BUFx2 RVT) and 266 delay cells.

Fixes for r12: mending only where setup slack keeps 120 ps, and repair of
slew, load and fanout after the leakage recovery. The obsolete flag was
dropped too, which leaves the tree as it was. r13 gives the builder smaller
buffers (BUFx4 and BUFx8 beside BUFx12) for the leaf clusters and the
balancing delays.
