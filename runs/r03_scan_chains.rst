r03: scan chains stitched after global placement
================================================

r02 left every scan flop with SI on its own D, so the floorplan check found
no chain. The chains are now stitched by flow/scan_stitch.tcl, which the
flow runs as ``POST_GLOBAL_PLACE_TCL``, so that 3_3_place_gp.odb (the
database CI checks) already holds them. The netlist and floorplan are those
of r02.

The 16,427 scan flops are cut by height into 16 bands of equal count, the
top band for chain 0. Each chain runs east through the upper half of its
band and back west through the lower half, so both ends lie near the scan
pins on the west edge. The 31 flops on ``cfg_clk`` (all in ``u_regs``) go
first in their chain, so a chain changes clock at most once, and a
``DLLx1`` lockup latch, clocked by the launching flop's clock and open
while it is low, is put at each change. No chain ends on the first stage
of a synchronizer: where the last flop of a band is one, the nearest
other flop takes its place at the end. A buffer stands at each scan port,
and the tie cells that held ``scan_out`` low are removed. The script
prints::

    Scan stitch: 16427 flops (16396 on clk, 31 on cfg_clk) in 16 chains
    Scan stitch: lengths 1026 1027, 5 lockup latches, 4 synchronizer first stages kept off the chain ends
    Scan stitch: 23455 um of flop to flop distance, 0 enables moved to scan_en

Every SE pin and every clock gate's test pin was already on ``scan_en``
from flow/scan_swap.tcl.

Two checks had to learn about the new cells. check_floorplan.tcl counted
the lockup latches as plain flops, and now accepts a ``DLL`` latch that
takes a scan flop's QN and feeds only scan inputs. check_gpl.tcl holds the
clock gates' test pins at 0 in shift mode, but found them by name, and the
escaped brackets in the bank gates' names (``u_bitplane.g_entry\[4\]...``)
matched nothing. Those 94 gates then stopped the clock in OpenSTA and the
stitched chains gave 11,456 unconstrained endpoints. The pins are now found
from the cells::

    PASS constrained: no unconstrained endpoint, unclocked register or loop
    PASS scan_flops: 16427 scan flops (0 plain, 0 off scan_en), 5 lockup latches, 151 clock gates (0 without a test enable)
    PASS scan_chains: 16 of 16 chains run from scan_in to scan_out (lengths 1026 1026 ... 1027)

The scan connections cost 56 ps of setup at placement. The worst path
starts at ``u_regs.tab_desc_a[0]``, whose SDFHx1 now drives 17.9 fF with a
230 ps slew (149 ps from clock to QN), and ends in the unpacker's
``read_slot[1]``. Scan flops are don't-use for the resizer, so only
buffering can relieve that net, which is left to timing repair after the
clock tree.

=====================  ==================  ==================
figure                 r02 (3_place.odb)   r03 (3_place.odb)
=====================  ==================  ==================
placed cells           43,689              43,710
design area            13,546 um2, 60%     13,549 um2, 60%
setup WNS (SS, ideal)  +77.5 ps            +21.1 ps
setup TNS              0                   0
hold WNS (ideal)       +8.8 ps             +11.2 ps
chains                 0 of 16             16 of 16
=====================  ==================  ==================

Not checked here: shift timing with a propagated clock, a shift
simulation through the chains, routing, power and IR.
