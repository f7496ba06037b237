r07: detailed routing of r06
============================

The r06 global-route database (commit 35e283b, zero overflow, +0.06 ps
setup and +10 ps hold at global route) went into detailed routing at 12
threads through ``make -f flow/flow.mk final``. The first attempt, at 8
threads, stopped without a message in pin access, when the process that
had started it ended. The second attempt routed clean in 1 h 38 min::

    [INFO DRT-0199]   Number of violations = 23054.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 3171.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 2423.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 14.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 423684 um.
    Total number of vias = 668076.

After the second iteration most violations sat on M3 and M2 (shorts,
spacing and end-of-line keep-outs) and M1 spacing::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    Metal Spacing      159     40      0    363      0     57      0     26      4
    Short                0     36      1    279      0      9      0      1      0
    eolKeepOut           0    342      0     70      0    101      0      0      0

Global route had left M2 at 38% and M3 at 40% of their capacity, so the
slow start came from crowding rather than from layer usage. The likely
causes are the 12,084 hold buffers packed next to the macro pins (the
210 ps spread between gated and ungated clock branches drives most of them)
and pin access at the macros' M4 pin rows. Neither was checked by place.

Next: balance the gated branches of the clock tree, which would remove most
hold buffers and shorten routing.

Final stage
-----------

Fill and the extraction ran (6_final.odb, 6_final.spef), but the final
report stopped in the power-grid analysis, so no GDS was written::

    [WARNING PSM-0039] Unconnected instance u_pos_pred.u_hist_b.u_macro/VDD at location (123.034um, 19.104um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macro grid joins each SRAM's M4 supply stripes straight to the M9
straps above it. Those straps come in VDD and VSS pairs at a 10.8 um pitch,
and ``u_hist_b`` is 8.36 um wide, so at its place only a VSS strap crosses
it and its 44 VDD stripes stay floating. The other macros happen to sit
under both. check_gpl.tcl's macro_supply rule passed on the placed
database, so it does not see a macro pin that is on the net but not joined
to the grid, a weakness of that check that stays listed here. The fix is a macro grid that does not depend on where the M9 pairs
fall (M5 and M7 straps over each macro, joined to M9), and it reruns the
flow from the floorplan.

The routed layout is ``img/r07_route.png`` (scripts/layout_image.py on 6_final.def).
