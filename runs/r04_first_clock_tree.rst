r04: first clock tree, stopped in hold repair
=============================================

The r03 placement was given the clock tree of flow/cts_pre.tcl and
flow/cts_post.tcl. Before the tree, clock wires are estimated on M5 (19
ohm/um in place of the platform's 51), every clock gate whose registers
spread beyond a 40 um square is split into copies placed at the centres of
its register groups (151 gates, 415 copies), and the 12 macro clock pins
are taken off the clock. The tree is built of BUFx12 with clusters of at
most 20 sinks and 20 um. After it, each macro clock pin is joined to the
nearest register leaf of its clock, the functional constraints are read
again with ``::clock_tree_built`` set, and timing is repaired, setup first
and then hold with a margin of 15 ps.

The first attempt stopped in our own script, on a dummy load buffer that
the tree builder leaves without an output net::

    Error: cts.tcl, 90 invalid command name "NULL"

With that skipped, setup repair closed, and hold repair ran out of
buffers::

    final |  0 |  24 |  4 |  0 |  1 | +0.0% |  0.565 | -102945.2 |  0.0 |  0 | _50035__split10/ENA
    [INFO RSZ-0046] Found 30698 endpoints with hold violations.
        0 |       0 |       0 |  0 | +0.0% | -258.945 | -1753360.250 | u_bitplane.half_planes[0][34]$_DFFE_PP_/SE
    final |       5 |   10440 |  0 | +5.3% |  -76.514 |   -13670.040 | u_in_fifo.u_ram_lo.u_macro/wdata_in[33]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every violation was at an SE pin. The flow leaves ``scan_en`` free so
that the shift paths get hold repair, and the functional constraints gave it
an input delay of 0 at the ideal clock edge. With propagated clocks every
scan flop then captures 235 to 436 ps after the enable changes, so each SE
pin missed hold by about the insertion delay. The fix times the free test
controls from the registers' mean clock arrival (``at_mean_arrival clk``),
as every other port already is, in constraints/vsd_func.sdc. Sign-off holds
both controls by case analysis in either mode, so it is not affected.

The tree itself, as reported before repair::

    Clock clk
     435.82 source latency u_in_fifo.beat_valid$_SDFFE_PP0P_/CLK ^
    -235.41 target latency _54005_/CLK ^
    Clock cfg_clk
     153.25 source latency u_regs.req_q$_SDFF_PN0_/CLK ^
     -86.58 target latency _62908_/CLK ^

The 200 ps spread on ``clk`` lies between gated and ungated branches, which
the tree builder balances only coarsely.

========================  ==================  ====================
figure                    r03 (3_place.odb)   r04 (CTS, no odb)
========================  ==================  ====================
setup WNS (SS)            +21.1 ps, ideal     -250 ps before repair, +0.6 ps after
hold endpoints failing    none, ideal         30,698
hold buffers              0                   10,440 at the limit
clk latency, min to max   ideal               235 to 436 ps
========================  ==================  ====================

No database was written, so nothing after the tree was checked.
