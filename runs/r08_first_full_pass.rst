r08: first full pass to GDS
===========================

``make signoff NUM_CORES=12 CORES=12`` ran in a fresh clone of commit 96bd9c1
with an empty build folder, from synthesis to GDS and then the sign-off
command and the project's own scripts (s03). The flow differed from r06 and
r07 in four places, each from a miss of s02:

- The power grid has no M8 mesh. The M9 straps stand one of each supply
  every 5.4 um, and each SRAM has its own grid of M5 and M6 straps joined to
  them.
- Each macro has a clock buffer of its own, fed from the net above the
  nearest register leaf, instead of hanging on that leaf.
- The flow's constraints keep the hold check between ``clk`` and ``cfg_clk``,
  so the shift-mode crossings are repaired.
- Repair keeps 10% below the slew and load limits.

========================  ==============================  ==============================
figure                    r06/r07 (35e283b)               r08 (96bd9c1)
========================  ==============================  ==============================
synthesized cells         45,820                          45,935
hold buffers              12,084                          6,197 at the tree, 676 at global route
setup at global route     +0.06 ps                        +0.08 ps
hold at global route      +10.0 ps                        +8.6 ps
overflow                  0                               0
instances, utilization    61,582, 68%                     64,189, 67.5%
router violations         0 (1 h 38 min)                  0 (1 h 48 min)
wire length, vias         423,684 um, 668,076             433,193 um, 680,426
GDS                       none                            written
========================  ==============================  ==============================

Hold buffers fell by half although the shift-mode crossings now get repair
too. The tree's clock gates were split into 115 copies beside their
registers (151 gates), and the macros no longer sit on register leaves.

The detailed router went the same way as in r07::

    [INFO DRT-0199]   Number of violations = 24080.
    [INFO DRT-0199]   Number of violations = 3388.
    [INFO DRT-0199]   Number of violations = 2248.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:48:29[h:]min:sec. CPU time: user 62519.64 sys 766.89 (972%).

The final report and the GDS ran through, so the grid now holds every
macro. The routed layout is ``img/r08_route.png`` (scripts/layout_image.py
on 6_final.def): the M5 and M6 straps of the macro grids show over the
seven SRAMs.

What the sign-off found on this database is in s03_signoff_r08.rst.
