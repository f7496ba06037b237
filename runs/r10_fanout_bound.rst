r10: fanout bound, hold margin, and the ECO stage
==================================================

r10 ran the frozen RTL from synthesis to detailed routing at 12 threads in
the working checkout (commit 3238a41), after the machine had been replaced
and every build folder was empty. Against r09 it adds ``set_max_fanout 32``
to the functional constraints, since the 27 slew misses of s04 sat on a net
of 96 loads that placement repair had given one BUFx10, and the stage
hashes no longer hold absolute paths. The ECO stage then ran on its routed
database (below).

The first attempt stopped in the clock-tree stage::

    [INFO RSZ-0046] Found 11454 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10774 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A copy of the stage stopped before repair showed 11,401 endpoints inside
the 10 ps hold margin at FF or SS, 10,208 of them scan inputs (``SI``) at
FF, most with a few picoseconds of slack. The margin stands for the step
from placement estimates to extracted wires, which is small on the short
local wires of a chain, so it went down to 5 ps and the run restarted from
the tree. The first stage of the request synchronizer, timed across the
clocks for the shift mode, read -210 ps at SS before repair and was mended
by it.

=========================  ===============================  ===============================
figure                     r09 (f6bac6b)                    r10 (3238a41)
=========================  ===============================  ===============================
synthesized cells          45,935 (r08)                     45,935
hold buffers               2,200 + 610                      5,276 + 1,016
setup at global route      +5.1 ps                          +3.5 ps
overflow                   0                                0
utilization at the tree    not recorded                     65% (66% at global route)
router violations          0 (1 h 40 min)                   0 (1 h 51 min, 25.9 GB)
wire length, vias          432,263 um, 683,124              426,896 um, 660,678
=========================  ===============================  ===============================

Hold repair needed more than twice the buffers of r09 at the same RTL and
flow settings apart from the margin and the fanout bound. The run was made
on a replaced machine, and the report does not show why. The extra buffers
are nearly all on scan-chain inputs.

ECO stage
---------

The ECO stage reads the routed database, extracts it in a session of its
own, and repairs on the extracted wires. Its first version went straight to
``repair_design`` and ``repair_timing``, which added 3 buffers for the slew
net and 15 hold buffers. Placing them, removing and restoring the fillers
and routing the touched nets again did not converge at 12 threads::

    [ERROR DRT-1231] ... u_bitplane.g_entry[2].g_group[6].group_data[108]$_DFF_P_/SE
    [INFO DRT-0199]   Number of violations = 4183.
        Completing 80% with 4140 violations.

It was stopped after 53 minutes (25.3 GB). Why a few new cells led to
thousands of router violations was not found.

The stage now tries same-footprint threshold-voltage swaps first, which
leave every wire in place: the driver of a pin over the slew limit moves to
its SLVT twin, and the cell that drives an endpoint short of hold to its RVT
twin. The routing round follows only where the swaps leave something and
``VSD_ECO_ROUTE`` is not 0, and the flow sets it to 0 until that round
converges. On r10, at 12 threads::

    ECO: slew swap fanout14688 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    ECO: 1 threshold-voltage swaps, no cell added or moved, no net routed again
    ECO: left open, since VSD_ECO_ROUTE is 0
    ECO: hold fast                -2.2       -2.2
    ECO: hold endpoints              1          1
    ECO: slew                        2          0
    ECO: 1.6 min at 12 threads

The hold miss stays. Its path runs from ``u_blk_buf.record_count[1]``
through one hold buffer (``hold14728``, BUFx2 LVT) to a scan input, and r10
was built without RVT, so the database has no RVT twin for that buffer.
The final report and GDS then ran in the flow variant ``eco``; s06 signs
that database off.
