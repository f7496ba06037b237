p01: power estimate on the placed design
========================================

The three workloads were simulated at gate level on placed netlists
(scripts/power_ratio.sh: Verilator, the kit's cell models, VCD of the dut
over the window from the first to the last output beat, and the bench's
3,000 quiet cycles for idle) and read in OpenROAD at SS and TT with wires
estimated from placement. Clocks are ideal, so the clock tree's own power
is not in these figures. Standard-cell power is the total less the macros
(36.4 mW of macro power at SS in every workload). These figures are
estimates: the macro views are typical only and there is no tree or routing
yet.

===================  ===================  ===================
figure, SS           r02 placement        after the bus gating
===================  ===================  ===================
full load            14.448 mW            11.783 mW
position-only        7.940 mW             6.464 mW
idle                 2.001 mW             1.712 mW
leakage, full load   0.754 mW             0.752 mW
idle / full          13.9% (TT 8.2%)      14.5% (TT 7.7%)
position / full      55.0% (TT 51.1%)     54.9% (TT 50.1%)
===================  ===================  ===================

The second column is the RTL of commit "Gate the plane buses per bank group
and zero idle port data", placed in flow variant ``power`` with scan
stitched. Idle meets its 15% and position-only misses its 35%.

Cause
-----

scripts/power_units.py splits the power by unit. Flops and clock gates are
named by unit, and each combinational cell is given to the unit of the
first named cell that its output reaches. After the bus gating (mW, SS):

==========================  =========  ==========  ======
unit                        full load  positions   idle
==========================  =========  ==========  ======
bit-plane decoder, logic    2.226      1.019       0.236
bit-plane decoder, flops    1.420      0.890       0.546
prefix lanes                3.442      0.157       0.157
position predictor          0.815      1.497       0.068
input buffer                0.946      0.542       0.284
block buffers               1.109      0.864       0.119
unpacker                    1.101      0.578       0.078
output ports (logic)        0.478      0.556       0.011
reference port              0.096      0.207       0.061
registers                   0.148      0.148       0.149
==========================  =========  ==========  ======

Before the gating the idle generic bank took 1.06 mW of the position-only
7.94 mW, because every plane word toggled the D pins of all 11,456 bank
flops. That is fixed, but it lowered full load by as much, so the ratio
stayed where it was.

The ratio is held up by what a position vertex costs against what the
generic path adds. The per-vertex path (predictor, reference port, the
position bank's read side and the block buffers' row writes) comes to about
2.9 mW, or 25% of full load, against the plan's 15%. The input buffer and
unpacker add 1.1 mW at the position stream's 0.4 beats a cycle, and
leakage 0.83 mW (7% of full load on its own). The lanes and the generic
bank, which are off in the position-only run, add only about 5.3 mW at
full load.

Next fixes, not yet made: keep the last four vertices in a ring with a
write pointer in place of a shift register (about 0.2 mW of the
predictor's flops), read the position bank one row of four vertices at a
time, move flops off timing-critical paths to RVT to cut leakage, and
measure again with the clock tree in place, whose gated branches add more
to full load than to the position-only run.
