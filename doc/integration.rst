Integration
===========

Shymkent-VSD is a hard block that decodes compressed vertex attributes for
one shader core, placed between the core's attribute fetch unit and its
vertex shader input buffer. The application processor uses six of them, one
per shader core. Each is the same flat ASAP7 layout, ``vsd``, with one
supply domain and two clocks. The ports, stream format and registers are
specified in the interface document.

Figures below name the run that gave them. The views in ``views/`` come
from run r27, the layout of the current RTL, and its sign-off run s19
(runs/r26_checked_routes.rst), which gives SIGNOFF PASS. The
position-only power ratio, a check of the project's own, is open
(``signoff/pending``). Release 1.0 (tag ``v1.0``) holds r16's views.

Hand-off
--------

``make views`` builds every view from the final routed database into
``build/views``. The LEF and the six Liberty files are also kept in
``views/``, and sign-off checks that they equal the ones just built.

=========  ================================  ==========================================================
View       File                              Content
=========  ================================  ==========================================================
GDS        ``vsd.gds``                       the final layout, streamed with the platform's layer map,
                                             with the standard cells as instances. The kit's SRAMs
                                             have no layout and stay empty cells.
LEF        ``vsd.lef``                       the abstract, with the pins as placed, the M9 supply
                                             straps as the ``VDD`` and ``VSS`` pins, obstructions
                                             over M1 to M7 and the supply via pads on M8
Liberty    ``vsd_SS.lib``, ``vsd_TT.lib``,   the functional mode at SS (0.63 V, 100 C), TT (0.7 V,
           ``vsd_FF.lib``, each with         25 C) and FF (0.77 V, 0 C), each for late analysis
           an ``_early`` file                with a file for early analysis beside it
netlist    ``vsd.v``                         the final Verilog netlist, scan chains stitched, without
                                             taps and fillers
SPEF       ``vsd.spef``                      parasitics extracted from the final layout
SDC        ``vsd_func.sdc``,                 the constraints of each mode, with every value resolved,
           ``vsd_shift.sdc``                 so that they read without any other file
power      this document                     standard-cell power of three workloads, below
=========  ================================  ==========================================================

Timing views
------------

Every port goes straight into a flop or comes straight from one, so the
Liberty arcs are setup and hold of the inputs and clock to output of the
outputs, all against the rising edge of ``clk`` or ``cfg_clk``. They are
measured from the clock pins and include the block's insertion delay, which
the clock pins also carry as their clock-tree arcs. Each
corner has two files: ``vsd_SS.lib`` for late analysis and
``vsd_SS_early.lib`` for early analysis (likewise TT and FF), which differ
only in the clock-to-output arcs. OpenSTA reads them with
``read_liberty -max`` and ``read_liberty -min``.

Each corner starts from OpenROAD's ``write_timing_model``, run in a session
of its own, because with several corners loaded the fast model would take
the slow corner's clock to output. That model is nominal and knows one
clock-to-output path per output, so its port arcs are then set from flat
timing of every port of the routed block at the same corner:

* Setup and hold arcs take the flat figures with the block's derates (5%,
  10% on the SRAMs), since a top level derates no check arc.
* Clock-to-output arcs stay nominal, because the top level derates them
  like its own cells. The late file has the latest path and the early file
  the earliest. For ``in_ready``, ``ref_ready``, ``out_valid`` and
  ``reg_ack`` the two start at different flops, since the latest comes from
  the out-of-reset flop that gates each of them.

The views assume the following:

* An ideal edge at every pin, at zero transition. The constraints give each
  input a ``BUFx2_ASAP7_75t_L`` driver, but the views are written without
  it, so the top level counts its own drivers once.
* A top level that derates cell delays by 5% early and late, as the
  block does. Another derate scales the clock-to-output arcs with it.
* The functional mode, with ``scan_en`` and ``scan_mode`` held at 0, so
  those two have no arcs. The scan ports keep the arcs that the kit's scan
  flops give their scan input in every mode, and their shift-mode budgets
  are in ``vsd_shift.sdc``.
* Asynchronous resets. The arcs of ``rst_n`` and ``cfg_rst_n`` are the
  setup of their synchronizer's first stage, as ``write_timing_model``
  gives it, with no hold arc. The top level should bound them as the block
  does (one core period, no hold check) rather than time them as data.
* One SPEF for every corner. The kit's extraction rules hold a single
  corner, so the corners differ in their cells only.
* The SRAMs' typical-only views at every corner, so the internal timing
  through the macros, and the corner figures that rest on it, are
  estimates.

The views carry no internal path. The block's worst internal hold slack
is +2.0 ps at FF in both modes on r27 (s19): the eco-post stage puts
hold cells on every endpoint within 2 ps on the extracted wires, and routes
only their own nets. The sign-off command's help on closing (section
"asap7, at 20,000 cells and more") reports internal hold reading 4 to 6 ps
worse in flat timing of a top level than in the block alone. A top level
that times this block flat, with its netlist and SPEF, may therefore see
internal hold misses of a few picoseconds that the block's own sign-off
does not; that margin has not been built into the block, and no flat
top-level timing was run here.

``make views`` reads the LEF and every Liberty file back and holds the
LEF's pins, straps and obstructions to the database. It then times the LEF
and each corner's Liberty pair in a top level with one instance of the
block, for a few ports of each interface, and compares the arcs with flat
timing of the routed block at the same corner. It fails where an arc is
more than 1 ps (or 0.5%) away, and it checks that a copy with one arc made
10% slower fails.

The views in ``views/`` come from the final r27 database (``6_final.odb``
after the ECO, threshold-voltage, eco-post and eco-check stages, with the
flow's SPEF). Each mode's SDC is resolved from every file that sign-off reads for
it, so the functional SDC carries the 5 ns bound on ``scan_in`` into the
``cfg_clk`` flops from ``vsd_func_scan.sdc``, and both read back alone to
the same worst slack of every path group as those files at SS, TT and FF.
On r27, ``write_timing_model``'s setup and hold arcs equalled nominal flat
timing of every port to 0.01 ps, and its clock-to-output arcs were 0.1 to
1.6 ps early. The table gives what setting the arcs from flat timing changed,
and how the result compares.

======  ============  ============  ===================  ==============  ==============
Corner  OCV on setup  OCV on hold   Earliest clock to    Arcs compared   Worst
        arcs, ps      arcs, ps      output before the    in a top level  difference,
                                    latest, ps                           ps
======  ============  ============  ===================  ==============  ==============
SS      24.5 to 41.9  25.2 to 42.4  18.9 to 177.8        80              0.00
TT      18.1 to 29.7  18.6 to 30.0  13.1 to 118.3        80              0.00
FF      14.5 to 22.8  14.9 to 23.0  9.7 to 89.4          80              0.00
======  ============  ============  ===================  ==============  ==============

The input arcs agree by construction, so for them the comparison shows
that the files are written and read as intended, with no derate of the top
level applied to a check. The copy with the clock to output of
``out_data[0]`` made 10% slower failed by 64.8 ps at SS (r27).

Pins
----

The three wide interfaces share the north edge on M5 and M7, in the
neighbour's pin order. The register port, clocks, resets and scan are on
the west edge on M4 and M6. Along each edge the two layers alternate from
one pin to the next. Positions are in um from the block's lower left
corner, and the LEF gives every pin.

=====  ======  ==================  ====  ================  ================================================
Edge   Layers  Group               Pins  Span, um          Order
=====  ======  ==================  ====  ================  ================================================
north  M5, M7  compressed stream   130   x 17.3 to 48.8    west to east: ``in_valid``, ``in_ready``,
                                                           ``in_data[0]`` to ``in_data[127]``
north  M5, M7  reference stream    66    x 92.7 to 127.0   ``ref_valid``, ``ref_ready``, ``ref_data[0]``
                                                           to ``ref_data[63]``
north  M5, M7  decoded output      259   x 127.4 to 218.5  ``out_valid``, ``out_ready``, ``out_last``,
                                                           ``out_data[0]`` to ``out_data[255]``
west   M4, M6  register port       73    y 107.9 to 50.3   north to south: ``reg_req``, ``reg_ack``,
                                                           ``reg_write``, ``reg_addr``, ``reg_wdata``,
                                                           ``reg_rdata``, each from bit 0
west   M4, M6  clocks and resets   4     y 48.6 to 40.6    ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
west   M4, M6  scan                34    y 38.7 to 2.7     ``scan_en``, ``scan_mode``, ``scan_in``,
                                                           ``scan_out``, each from bit 0
=====  ======  ==================  ====  ================  ================================================

The ``out_`` pins lie over the block buffers and the output channel, 0.35 um
apart. The south and east edges carry no pins.

Placement
---------

The block is 220.86 by 110.43 um. Its rows stand 2.16 um inside the outline
on every side, and that margin holds no cell, so the block needs no halo of
its own. The top level's cells may abut the south and east edges, while the
north and west edges need room for the top level's wires to the pins. The
LEF obstructs M1 to M7 over the whole block, so the top level should plan
no signal routes across it below M8.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps. They run north to south over the core (y 2.15 to 108.28), 1.0 um
wide, 40 of each. The ``VSS`` straps start at x 3.66 and the ``VDD``
straps at x 6.36, each every 5.4 um, so the two supplies alternate every
2.7 um. The top level's grid must land on the straps along their length,
from V9 and the pad layer above, or from M8. The block's rails reach the
straps through via stacks whose M8 pads (0.188 by 0.04 um, every 0.54 um
under each strap, and larger ones over the SRAMs) are obstructions in the
LEF, so an M8 wire across the block must run between them.

Static IR drop is held to 3% per rail at SS, that is 18.9 mV, for the
block and the top level together. The block's own drop, with the supply fed
at its M9 pins, is 1.74% (10.95 mV) on r27 (s19), with each two-port macro
counted at 4 mW and each 64x256 macro at 6 mW. That leaves 1.26% (7.9 mV)
for the top level's grid up to the straps.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz and ``cfg_clk`` at 200 MHz, asynchronous to it. The
block builds its own clock trees from the two pins. In r27 the registers of
``clk`` are reached 503 ps after the pin at SS and 294 ps at FF on average,
and those of ``cfg_clk`` 487 ps and 265 ps (s19). Port budgets count from the mean arrival of the clock
at the block's port registers, and the resolved SDC names the register
nearest that mean as the reference pin. Every port register of ``clk`` is
clocked within 38.0 ps of that mean at SS, 28.3 ps at TT and 23.0 ps at FF
(s19), inside the specification's 5% of the period (45.5 ps), after the
eco-post stage moved three late branches up their own chains and gave one
early register a clock buffer of its own (runs/r26_checked_routes.rst). The
Liberty views carry each register's real arrival.

===========================================  ==========  ===========  =============================
Ports                                        Direction   Clock        Budget outside the block, ps
===========================================  ==========  ===========  =============================
``in_valid``, ``in_data``, ``out_ready``     in          ``clk``      364
``in_ready``                                 out         ``clk``      364
``ref_valid``, ``ref_data``                  in          ``clk``      409
``ref_ready``                                out         ``clk``      409
``out_valid``, ``out_last``, ``out_data``    out         ``clk``      364
``reg_`` ports                               in and out  ``cfg_clk``  2,500
``scan_in``, ``scan_out`` (shift mode)       in and out  ``clk``      4,000
===========================================  ==========  ===========  =============================

The minimum delay is 0 on every port. Sign-off assumes that each input is
driven by a ``BUFx2_ASAP7_75t_L`` and that each output drives 2 fF.

Both resets are asynchronous, active low, and synchronized inside. The
clocks must run during every reset.

=============  ======================  =====================================================
Reset          Minimum low time        Clears
=============  ======================  =====================================================
``rst_n``      8 ``clk`` cycles        all traffic, the tables, STATUS and the vertex count
``cfg_rst_n``  4 ``cfg_clk`` cycles    the register port's handshake, not the registers
=============  ======================  =====================================================

A power-up runs as follows:

#. Start both clocks.
#. Hold ``rst_n`` and ``cfg_rst_n`` low for their minimum times. They can
   be released in either order.
#. Wait at least 6 ``clk`` cycles after ``rst_n`` rises before the first
   register request. Every register then reads 0 except STATUS, which reads
   ``0x00000001`` (IDLE).
#. Program the tables, then start traffic.

A core reset alone drops all traffic and clears the tables, so the fetch
unit must be reset with it, restart both streams at a block boundary, and
program the tables again. The input buffer of the vertex shader must drop a
block that was cut off. A register-port reset alone leaves tables and
traffic alone.

Register programming
--------------------

Software runs one register master on ``cfg_clk`` with the four-phase
handshake. Each block's header selects table A or table B, so one table can
be loaded while traffic runs on the other. For example:

#. Load table A with a position and two generic components. Write
   A_CTRL (0x20) = 0x1 (POS), A_DESC3 (0x03) = 0x3 (ENABLE, 16 bits) and
   A_DESC5 (0x05) = 0x1 (ENABLE, 8 bits). The other descriptors are 0 from
   reset.
#. Start traffic with blocks on table A, and number them from 0.
#. While A streams, load table B, which no issued block selects. For four
   32-bit components, write B_CTRL (0x21) = 0x0 and B_DESC0 to B_DESC3
   (0x10 to 0x13) = 0x5.
#. Switch by issuing blocks on table B. Say the last block on A is block
   99.
#. Before A is rewritten, poll STATUS (0x30) until HEADER_COUNT (bits 15:8)
   has passed 99, that is, reads 100 or later modulo 256. Every A block has
   then taken its copy of the table.
#. Read the error bits of STATUS now and then, and clear them by writing
   0x1C.

Software must never have 256 or more blocks issued and not yet parsed,
because HEADER_COUNT wraps at 256.

Scan
----

Full scan puts every flop on one of 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, with lockup latches where a chain changes clock. In r27
that is 16,538 flops on chains of 1,033 to 1,035, with 3 lockup latches,
and the shift simulation passes on every chain (``make own-checks``). The chains are stitched by
location and clock gate, and the final netlist gives their order.

=============  ===========  ===============================================
Control        Functional   Shift
=============  ===========  ===============================================
``scan_en``    held at 0    1 (every scan flop takes its scan input)
``scan_mode``  held at 0    1
``clk``        1.1 GHz      100 MHz, in phase with ``cfg_clk``
``cfg_clk``    200 MHz      100 MHz
=============  ===========  ===============================================

In shift mode the scan ports have a budget of 4 ns each way.

Power
-----

The figures are standard-cell power at SS with TT beside, read by
``scripts/power_ratio.sh`` on the final r27 database with the flow's
extracted parasitics, and with each workload's activity from its gate-level
bench run on the final netlist over the traffic window (the quiet stretch
for idle). They come from ``make -o eco-post own-checks`` on r27 (eco-post
of commit 6facfb8, eco-check and final of commit c97bde2).

=================  ==========  ===============  ==========  ==============  ==============
Workload           SS, mW      SS leakage, mW   TT, mW      Share of full   Share of full
                                                            load at SS      load at TT
=================  ==========  ===============  ==========  ==============  ==============
full load          17.55       0.48             21.35       100%            100%
position-only      8.39        0.53             9.86        47.8%           46.2%
idle               1.94        0.58             1.77        11.1%           8.3%
=================  ==========  ===============  ==========  ==============  ==============

The SS figures include the leakage beside them. TT leakage was not
recorded. The specification asks for idle within 15% and position-only
within 35% of full load. The first is met, and the second is open after
three attempts (``signoff/pending``). TT reads higher than SS at full load
because its supply is 0.7 V against 0.63 V, and lower at idle, where
leakage, which is higher at SS's 100 C, is about 30% of the figure.

The SRAMs are not in these figures. The IR-drop analysis counts each
two-port macro (``fakeregfile_128x64``, five of them) at 4 mW and each
64x256 macro (``fakeram7_64x256``, two) at 6 mW, that is 32 mW, or 51 mA
on each rail at 0.63 V. These are estimates, because the kit's SRAM views
are typical only and carry no power of their own for SS. A block at full
load is therefore about 18 + 32 = 50 mW at SS, and six copies about
300 mW. Sign-off's own power check of r27, which its IR-drop analysis
uses, read 76.95 mW with the macros counted as above (s19). It is measured
over the bench run by sign-off's own method and is not reconciled with the
table.

What the top level must keep
----------------------------

* The two input streams are independent. The fetch unit must never hold
  back one stream until the other stream's handshake moves, or the block can
  deadlock.
* The reference stream carries exactly one beat per position vertex, in
  vertex order.
* Every block starts on a beat, with its last beat padded by zero words.
* A table is written only while no block that selects it is in flight, and
  HEADER_COUNT tells software when that is.
* Both clocks run during resets, and each reset is held for its minimum
  length.
* ``scan_en`` and ``scan_mode`` are 0 in functional mode.
* The top level's grid stays within the share of the IR drop limit that
  Supplies leaves it, up to the M9 straps.
