r01: first syntheses and the first placement
============================================

The full-size netlist was synthesized with the project's script
(flow/synth.tcl: inferred clock gates, LVT only, ``-noabc`` with the
Kogge-Stone adder map) three times while the bit-plane decoder settled, and
the middle one was placed through detailed placement at 909 ps with both
corners loaded. These runs decided the lane count and the depth of the
generic bank.

Cells by unit (Yosys ``stat`` before flattening, each macro one cell):

==================  ============  ============  ============  ============
unit                bank 4        bank 8        bank 8,       bank 8,
                                                one-hot       one-hot,
                                                read muxes    LANES 4
==================  ============  ============  ============  ============
vsd_bitplane        24,538        38,378        23,562        23,637
vsd_prefix           6,966         7,479         6,273         3,137
vsd_blk_buf          4,884         4,881
vsd_unpack           3,514         3,452
vsd_pos_pred         2,914         3,312
vsd_in_fifo          1,659         1,659
vsd_regs               977           977
vsd_ref_port           363           363
total               45,856        60,546        43,501        40,398
==================  ============  ============  ============  ============

The first column is the first synthesis (``LANES`` = 8). The third is the
netlist that r02 places, and the fourth is the same RTL built with
``VSD_LANES`` = 4 (flow variant ``lanes4``). Blank cells were not read out.

The second netlist was placed (flow results under build/flow, ORFS report
``3_detailed_place.rpt``)::

    worst slack max 38.83
    tns max 0.00
    clk period_min = 870.17 fmax = 1149.20
    Design area 14447 um^2 59% utilization.

It held 54,876 placed cells and 3,927 taps, on a core of 224.1 x 109.89 um.
The picture is ``img/r01_place.png``.

Lane count
----------

ORFS removes the synthesis buffers at the floorplan and repair adds few at
this slack, so placed cells track the synthesized count (r02: 43,501
synthesized, 43,689 placed). Eight lanes therefore place about 43,700 cells
before the clock tree and hold repair, and four lanes about 3,100 fewer.
Eight lanes (the plan's choice) come nearest 50,000 placed cells and were
kept. The design then lies below the planned size, which is stated here
rather than padded.

Bank depth
----------

The bench run ``test=wide`` (three 32-bit position axes and 13 generic
components at width 10) gave 0.817 words per lane cycle with the bank four
components deep. The lanes ran dry while the unpacker passed the next
block's 96 position plane words, because four stored components last the
lanes 16 cycles and the gap is about 25. With eight components the same run
gave 0.940 and ``test=full_load`` rose from 0.983 to 0.992, so the bank was
set to eight. The remaining shortfall of ``test=wide`` is set by the
unpacker, which sends planes of one component per group: the block needs
1 + 3 x 8 + 13 x 3 = 64 input cycles for 60 output beats, so at most 0.9375.

Not checked in these runs: clock tree, routing, hold, power and IR.
