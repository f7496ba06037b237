r02: placement of the bank-8 netlist without scan chains
========================================================

The netlist of r01's third column (bank 8, one-hot read muxes, ``LANES`` = 8)
was taken through detailed placement with flow/config.mk as it then stood:
LVT flops and clock gates, SLVT allowed to repair, ``CORNERS`` = slow fast,
the floorplan of flow/floorplan.tcl and the scan flops swapped in by
flow/scan_swap.tcl. The chains were not stitched yet, so every SI pin still
took its flop's own D.

Timing was read at the slow corner with ideal clocks and placement
parasitics (``3_detailed_place.rpt``, and a session of its own with
constraints/vsd_func.sdc)::

    worst slack max 77.5
    tns max 0.0
    worst slack min 8.8
    clk period_min = 831.48 fmax = 1202.68

The worst path runs from a descriptor of table B (``u_regs.tab_desc_b[12]``)
through the header width decode to ``u_unpack.read_slot[1]``, 18 cells and
768 ps of arrival against 846 ps required. A global route of the placed
database, run apart from the flow on M2 to M7 with the platform's 0.25
adjustment, left no overflow on any layer (M2 33%, M3 35%, M4 22% of the
resources, 424 mm of wire).

The floorplan check failed on one rule::

    FAIL scan_chains: 0 of 16 chains run from scan_in to scan_out

That is what r03 fixes, by stitching the chains after global placement.

=====================  ==================
figure                 r02 (3_place.odb)
=====================  ==================
placed cells           43,689 and 3,743 taps
cell area              8,920 um2, no SLVT
design area            13,546 um2, 60%
setup WNS (SS)         +77.5 ps
setup TNS              0
hold WNS (ideal)       +8.8 ps
global route overflow  0
=====================  ==================

Not checked in this run: clock tree, scan shift timing, routing, power and IR.
