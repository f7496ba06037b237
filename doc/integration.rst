Integration
===========

Shymkent-VSD is a hard block that decodes compressed vertex attributes for
one shader core, placed between the core's attribute fetch unit and its
vertex shader input buffer. The application processor uses six of them, one
per shader core. Each is the same flat ASAP7 layout, ``vsd``, with one
supply domain and two clocks. The ports, stream format and registers are
specified in the interface document.

Hand-off
--------

The Makefile builds every view from a clean checkout.

=================  ================================================================
View               Content
=================  ================================================================
GDS                the final layout, macros included
LEF                the abstract, with pins, obstructions and the M9 supply straps
Liberty            one per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
                   (0.77 V, 0 C)
netlist            the final Verilog netlist, scan chains stitched
SPEF               parasitics extracted from the final layout
SDC                one file per mode, ``func`` and ``shift``
power              standard-cell power on idle, position-only and full load at SS,
                   with TT beside
=================  ================================================================

Every port goes straight into a flop or comes straight from one, so the
Liberty arcs are setup, hold and clock to output against ``clk`` or
``cfg_clk``. The kit's SRAM views are typical only, so the block's internal
timing through its macros, and the corner figures that rest on it, are
estimates.

Pins
----

The three wide interfaces share the north edge on M5 and M7, in the
neighbour's pin order. From west to east they are ``in_``, ``ref_`` and
``out_``, with data bits ascending from west to east. The ``out_`` pins lie over
the eastern 91.5 um of the edge, above the block buffers and the output
channel. The register port, clocks, resets and scan are on the west edge on
M4 and M6. The LEF gives every pin's position. The block routes signals on
M1 to M7 and power on M9 over its whole area, so the top level should
plan no signal routes across it below M8.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps (1.0 um wide, one of each supply every 5.4 um, north to south). The
top-level grid must land on those straps along their length, from M8 or
from pads on M9. Static IR drop inside the block is held to 3% per rail at SS,
measured from the M9 pins with the macros counted at 4 mW per two-port
macro and 6 mW per 64x256 macro. The drop in the top-level grid up to those
pins adds to it, so it must come out of the top level's own share.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz and ``cfg_clk`` at 200 MHz, asynchronous to it. The
block builds its own clock trees from the two pins, and the Liberty arcs are
measured from those pins, so they include the block's insertion delay. Port budgets count from the
mean arrival of the clock at the block's port registers. Outside the block an
input may take 364 ps on ``in_`` and ``out_ready``, 409 ps on ``ref_``,
and 2.5 ns on the register port, and the outputs allow the same. Each input
is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and each output to drive
2 fF.

Both resets are asynchronous, active low, and synchronized inside. The
clocks must run during every reset. A power-up runs as follows:

#. Start both clocks.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``cfg_rst_n`` low
   for at least 4 ``cfg_clk`` cycles. They can be released in either order.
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

Scan
----

Full scan puts every flop on one of 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, with lockup latches where a chain changes clock. In
shift mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at
1, and the scan ports have a budget of 4 ns each way. In functional mode
``scan_en`` and ``scan_mode`` must be held at 0. The ``shift`` SDC and the
final netlist give the chains.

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
