Design
======

Shymkent-VSD sits between a shader core's attribute fetch unit and the
vertex shader's input buffer, and turns compressed blocks of 32 vertices back
into 32-bit attribute words at 1.1 GHz. It is built flat in ASAP7 as one
level, ``vsd``, with seven SRAM macros. What is seen at its ports and
registers is specified in the interface document. The sizes and budgets here
are estimates until the runs in ``runs/`` replace them.

Units
-----

==================  ====================  ==============  ==========================================================
Unit                Module                Instance        Job
==================  ====================  ==============  ==========================================================
input buffer        ``vsd_in_fifo``       ``u_in_fifo``   port register and a 128-beat FIFO in two register files,
                                                          with prefetch so that beats leave from flops
unpacker            ``vsd_unpack``        ``u_unpack``    beat slots, header parse and table copy, one plane group
                                                          per beat that can close one component and open the next
bit-plane decoder   ``vsd_bitplane``      ``u_bitplane``  transposes planes into residual codes, with a generic bank
                                                          and a double-buffered position bank
prefix lanes        ``vsd_prefix``        ``u_prefix``    zigzag decode and masked prefix sums, ``LANES`` words a
                                                          cycle
reference port      ``vsd_ref_port``      ``u_ref_port``  port register, two-entry skid and field decode of ``ref_``
position predictor  ``vsd_pos_pred``      ``u_pos_pred``  history read, bypass, parallelogram add, history write,
                                                          row assembly
block buffers       ``vsd_blk_buf``       ``u_blk_buf``   write arbitration, ping-pong buffers, output queue
registers           ``vsd_regs``          ``u_regs``      register port, tables A and B, STATUS, crossing into
                                                          ``clk``
reset synchronizer  ``vsd_sync``          ``u_rst_sync``  two flops on ``rst_n``, followed by the ``rst`` register
wrappers            ``vsd_icg``,                          clock gate, synchronizer and SRAM wrappers
                    ``vsd_sync``,
                    ``vsd_rf_128x64``,
                    ``vsd_sram_64x256``
==================  ====================  ==============  ==========================================================

Data flow
---------

Beats enter ``u_in_fifo`` and leave it from flops into ``u_unpack``. The
unpacker parses each header, takes a copy of the selected table, pushes a
block record (POS and the generic count) to the block buffers, and then
passes the planes one beat at a time as plane groups, one group per cycle.
The bit-plane decoder collects the groups of a component and hands it on,
generic components as rows of ``LANES`` codes to the lanes and position
components as one vertex (three 16-bit residuals) per cycle to the
predictor. Lane rows and position rows are both written into the block
buffer that belongs to the block, and a full block drains to ``out_`` from
the other buffer.

Position loop
~~~~~~~~~~~~~

The predictor takes a vertex when its residuals, its reference beat and a
block buffer for its block are all present and its clock gate is open.
Nothing after that stalls.

======  =================================================================================
Cycle   Vertex ``v``
======  =================================================================================
0       The input register holds the distances, predictor, residuals and ``v``'s own
        index. The addresses ``(index - d) mod 128`` go to ``u_hist_a``, ``u_hist_b`` and
        ``u_hist_c``, one operand each, for every used and valid distance above 4.
        Validity and the bypass selects are registered.
1       Read data arrives. Each operand is taken from its macro or from one of the four
        ring entries. A carry-save adder forms ``a + b + ~c + r`` with a carry in of 1,
        and a 16-bit carry-propagate adder closes it into ring entry ``index mod 4``.
2       ``v`` is written from its ring entry to all three history macros at
        ``index mod 128``. If ``v`` is the fourth of its row, or no vertex is in cycle 1
        behind it, the row is written to the block buffer from the four ring entries.
======  =================================================================================

The loop is a ring entry, the bypass select, the carry-save adder and the
carry-propagate adder. For predictor 1 the ``b`` and ``c`` operands are
forced to 0, and ``~0 + 1`` vanishes modulo 2^16, so the same adder serves
every predictor.

Ring of recent vertices
^^^^^^^^^^^^^^^^^^^^^^^

The four newest vertices sit in a ring of four 48-bit entries. Vertex
``index`` is written into entry ``index mod 4`` at the end of its cycle 1,
so the low two bits of the index are the write pointer and one entry (48
flops) loads per vertex. The shift register that the ring replaces loaded
all 192 flops on every vertex. When ``v`` is in cycle 1, the entries hold
exactly the vertices 1 to 4 back, because each of those left cycle 1 at
least one cycle earlier.

The vertex ``d`` back has the index ``index - d``, so the bypass finds it in
entry ``(index - d) mod 4``, which is the low two bits of the history
address that we compute for ``d`` anyway. The entry is decoded to a one-hot
select before the input register and registered with it. Cycle 1 therefore
sees the same five-way AND-OR (the macro and four flop sources) as before,
and nothing is added to the loop. For ``v`` with index 37, which will be
written into entry 1:

========  ======  =====
Distance  Vertex  Entry
========  ======  =====
1         36      0
2         35      3
3         34      2
4         33      1
========  ======  =====

Distance 4 names the entry that ``v`` itself overwrites. It is read during
cycle 1 and written at the edge that ends it, so the operand is still vertex
33.

Rows
^^^^

A block has 32 position vertices and the index counts position vertices
since reset, so ``index mod 32`` is the vertex's place in its block and
``index mod 4`` its place in its row. A row is then simply the four ring
entries in order, and no separate vertex counter is kept. An assertion
checks that every vertex marked last in its block has ``index mod 32 = 31``.
In a partial row the entries above the newest vertex still hold the previous
row and are written with it, which keeps the row bus still between writes.
They never reach ``out_data``, because the row is written again as it fills
and a block is released only after its last row.

If vertex ``4k`` enters cycle 0 in cycle ``t`` and the others follow back to
back, vertex ``4k+3`` is in its cycle 2 in cycle ``t+5`` and the row is
written then. Vertex ``4k`` thus reaches the block buffer in its sixth
cycle, which meets the limit of six. When a bubble follows a vertex, its
partial row is written in that vertex's cycle 2 and written again as the row
fills, so no vertex waits longer. An assertion in ``vsd_pos_pred`` checks
the six cycles on every vertex in every bench run.

Loads and idle buses
^^^^^^^^^^^^^^^^^^^^

Every pipeline register of the predictor and the reference port loads only
in a cycle in which its own stage holds a vertex or a beat:

* the cycle 0 fields on a take, and a history address only when that
  operand is read from its macro
* the cycle 1 register when cycle 0 is valid
* one ring entry and the cycle 2 register when cycle 1 is valid
* a skid entry of the reference port only when a beat goes into the skid,
  and the head register when it takes a beat

In the bubbles between vertices the history read addresses, the history
write address and data, and the row data into the block buffers keep their
last values. The history macros' read and write enables are low in every
cycle that does not read or write them. The port register of ``ref_`` is
the one exception. It loads in every cycle with ``ref_ready`` high and is
zero when ``ref_valid`` is low, because a load enable taken from
``ref_valid`` would put that port input on a clock-gate enable in the same
cycle.

Clock gates
^^^^^^^^^^^

The predictor and the reference port each have one architectural gate, a
``vsd_icg`` instance with ``scan_en`` on its test input. Each enable is a
flop set in the cycle before the gated registers can load. The valid bits,
counters, history enables and the port register stay on the unit's clock,
so a reset needs neither gate open.

===============  ===========  ===================================================  ====================================
Gate             Enable flop  Set for the next cycle when                          Registers
===============  ===========  ===================================================  ====================================
``u_gate_pred``  ``pred_on``  a vertex is offered with a free block buffer         cycle 0 fields and history
                              (``pv_valid``, ``rv_valid`` and ``pos_enable``, all  addresses, cycle 1 register, ring,
                              from flops) or a vertex is in cycle 0                cycle 2 register
``u_gate_ref``   ``ref_on``   a beat is accepted at the port, the port register    skid entries and head register
                              holds a beat, or the skid is not empty
===============  ===========  ===================================================  ====================================

For ``u_gate_pred`` we check each stage at the earliest cycle it can load.
A cycle 0 register loads at the end of the cycle of its take, and the take
itself requires ``pred_on``, so it cannot load into a shut gate. The cycle 1 register loads
one cycle after a take, and the take's cycle had an offer, so the gate is
open. A ring entry and the cycle 2 register load two cycles after a take,
when cycle 0 was valid in the cycle before, so the gate is open again.
Because the take waits for ``pred_on``, a vertex offered while the gate is
shut waits one cycle before its cycle 0. The offer term keeps the gate open
through a stream, and the cycle 0 term keeps it open over a one-cycle gap,
so only a pause of two cycles or more costs that cycle. The wait comes
before cycle 0, so the latency and the rule that nothing stalls after cycle
0 are untouched.

For ``u_gate_ref``, the skid and head load only in a cycle in which the port
register holds a beat or the skid holds one. A beat in the port register was
accepted in the cycle before, and a beat in the skid was either there in
the cycle before or pushed from the port register then, so ``ref_on`` is
already set in each case. ``ref_valid`` reaches ``ref_on`` only through its
D input, as it reaches ``port_valid``.

These changes answer the power ratios of the routed block (s04 on r09).
Position-only standard-cell power there is 9.99 mW, 55.0% of the 18.15 mW
full load against 35%, and idle is 22.7% against 15%. On the placed design
(runs/p01) the per-vertex path costs about 25% of full load against the 15%
budgeted here, and the predictor alone takes 1.50 mW in the position-only
run (0.82 mW at full load) and the reference port 0.21 mW. The ring removes
three of every four flop loads of the recent vertices. Held buses stop the
history address and data nets and the row bus, with their hold buffers, from
toggling on bubbles. The gates matter most for the clock tree. Comparing
s04 with runs/p01, the tree costs about 2.4 mW at idle and 6.4 mW at full
load, because every synthesized gate is a leaf and the tree down to its
clock pin toggles in every cycle. Behind ``u_gate_pred`` and ``u_gate_ref``
the leaf gates of both units and the tree below them stop whenever no
vertex or beat is in flight.

Unpacker
~~~~~~~~

Beats land in a ring of three slots, and the unpacker reads the oldest one.
A header is parsed in one cycle from the first beat of its block, and the
planes then leave as one plane group per cycle. A group is the rest of the
current beat from the read position, up to the end of the beat or the end of
the second component that it reaches. It can therefore close the component
in progress and open the next one, but it never opens two. A component that
ends on the last word of a beat leaves the next one to the next group, and
so does a zero-width component that follows one which opened in the same
group. The rest of a block's last beat is padding and is dropped.

A block therefore takes one cycle for its header and about one for each beat
of planes. In the interface's example block (widths 5, 3, 0, 12 and 2 after a
one-word header) the groups are:

=====  ====  =============================================  ===========================
Cycle  Beat  Words                                          Components
=====  ====  =============================================  ===========================
0      0     header                                         header
1      0     x planes 0 to 2 in words 1 to 3                x opens
2      1     x planes 3 and 4, y planes 0 and 1             x closes, y opens
3      2     y plane 2                                      y closes, z opens and closes
4      2     slot 3 planes 0 to 2 in words 1 to 3           slot 3 opens
5      3     slot 3 planes 3 to 6                           slot 3
6      4     slot 3 planes 7 to 10                          slot 3
7      5     slot 3 plane 11, slot 5 planes 0 and 1         slot 3 closes, slot 5 opens
                                                            and closes, word 3 dropped
=====  ====  =============================================  ===========================

Eight cycles replace the nine that groups of one component took. The second
review's wide block (32-bit positions and 13 components of width 10, 230
words in 58 beats) takes 58 cycles for its 60 output beats, where it took 64
and reached 0.940 words per lane per cycle (``test=wide`` in s04 on r09).
The full-load blocks take 48.5 cycles on average (50.4 before), for 60 beats.

The group goes to the bit-plane decoder with the whole beat on ``pl_word``,
words in their stream lanes, and these fields:

=============  ====  ===========================================================
Signal         Bits  Meaning
=============  ====  ===========================================================
``pl_keep``    4     lanes whose word is a plane to keep, of either component
``pl_first``   1     a component opens in this group
``pl_group``   4     bits 1:0 give the lane where that component opens, and the
                     lanes below it belong to the component in progress
``pl_last``    1     the last component of the group closes in it
``pl_pos``     1     the opening component is a position axis
``pl_axis``    2     its axis, 0 to 2
``pl_size``    2     its SIZE, for a generic component
=============  ====  ===========================================================

The component in progress is known to the decoder from the group that
opened it, so the fields describe only the opening one. If ``pl_first`` is
set while a component is in progress, that component closes in this group.
Planes above 31 (above 16 for a position) get no ``pl_keep`` bit, so a width
of 33 to 63 consumes its words and keeps planes 0 to 31. ``pl_word`` and the
opening fields are loaded only when a group carries them, so they hold still
through zero-width groups and idle cycles.

Bit-plane decoder
~~~~~~~~~~~~~~~~~

The generic bank is a ring of ``GEN_DEPTH = 8`` entries, each holding the 32
codes of one component (32 x 32 bits) and its size. The position bank has
two halves, each holding 32 vertices of three axes at 17 bits (planes 0 to
16, which are all that a 16-bit position needs). That is 8,192 flops for the
generic bank and 3,264 for the position bank.

Storage is written without shifting the plane words. A component that opens
in lane ``o`` stores plane ``p`` in slot ``(o + p) mod 32``, which is lane
``(o + p) mod 4`` of word group ``((o + p) mod 32) / 4``, so every slot takes
its data from one fixed lane of ``pl_word``. A 32-plane component that opens
in lane 2 writes slots 2 to 31 from its first eight beats and slots 0 and 1
(planes 30 and 31) from lanes 0 and 1 of its ninth. A position axis uses 16
slots the same way for planes 0 to 15, and plane 16, which always lies in
lane ``o`` of the axis's fifth beat, has a word of its own. Each slot word is
clocked through its own ``vsd_icg``, so a group can write the tail lanes of
one entry and the head lanes of another in one cycle. The read side turns
the selected row back by ``o`` with a four-way select per code bit, and masks
the planes that the component did not write, since storage is never
cleared.

The depth follows from the gap between blocks. After the last generic
component of one block, the unpacker must pass the next header and its
position planes before it reaches a generic component again. That is about
``1 + 3*wp/4`` cycles for position width ``wp``. Eight stored components give
the lanes 32 cycles of work at ``LANES = 8``, so the gap is covered for every
position width up to 32 (25 cycles). The full-load workload's positions, at
about 12 bits, need 10 cycles. A bank of four, which covers only
``wp = 20``, left the lanes dry for about 11 cycles a block on 32-bit
positions (runs/r01_trial_netlist.rst). The position bank is double-buffered,
so the next block's position planes load while the loop works through the
current one.

The position bank is read one row of four vertices at a time. A one-hot
select over the 16 rows of both halves loads a row register of four decoded
vertices (4 x 48 bits) when it is empty or its fourth vertex is being taken,
and the predictor takes ``pv_res`` from it through a four-way select. The
wide select thus switches once in four cycles, where a 64-way select of 51
bits switched in every cycle, and it is part of the per-vertex path that
costs about 25% of full load against the plan's 15% (runs/p01). A half is
released when its eighth row is loaded.

Bank gates
~~~~~~~~~~

Every gate of the banks was a leaf, so the tree down to all of their clock
pins toggled in every cycle, busy or not. At SS the clock tree costs about
2.4 mW at idle, 3.5 mW on positions and 6.4 mW at full load (s04 on r09
against runs/p01), and the banks hold 11,456 of the design's 16,415 flops.
Two architectural gates now sit above the per-slot gates, so that on a
position-only stream the tree stops at the generic bank's gate, and at idle
at both.

================================  ==================================  ==================================  ======================================
Instance                          Enable flop, set from               Drives                              Open
================================  ==================================  ==================================  ======================================
``u_bitplane/u_gate_generic``     ``generic_on``: reset, a generic    the per-slot gates of the eight     from the cycle after a generic
                                  component opening on the plane      entries, their slot masks, offsets  component opens on the plane bus
                                  bus, a busy entry, or ``gr_valid``  and sizes, the row select and the   until the lanes take its last row
                                                                      ``gr_`` outputs
``u_bitplane/u_gate_position``    ``position_on``: reset, an x axis   the per-slot gates of both halves,  from the cycle after an x axis opens
                                  opening on the plane bus, a busy    their slot masks and offsets, the   until the predictor takes the last
                                  half, or a held row                 row select and the row register     vertex of the row register
================================  ==================================  ==================================  ======================================

Both enables are flops loaded in every cycle from the decoder's own state
and the unpacker's group register, and both gates take ``scan_en`` on their
test input. The busy and done bits, the write pointers and the record of the
component in progress stay on the unit clock, because they decide the
enables.

A gate that opens a cycle late would drop a write silently, so we check the
earliest load of each. Data enters a bank only from the plane bus. A group
that opens a component in a shut bank (a generic component, or the x axis)
finds ``pl_ready`` low for one cycle, the enable flop sees it on the bus and
opens the gate, and the write happens in the next cycle. Every later load of
the bank follows a cycle in which an entry or half of it was already busy, or
its output register was valid. A component's tail groups come after its
opening set it busy. A row read needs a done entry or half, which was busy
in the cycle before, including a component that opens and closes in one
group, whose opening on the bus sets the enable. ``gr_valid`` and the row
register fall only in a cycle that follows one in which they were set.
Reset sets both enables, so the banks' own reset flops see at least four
reset edges. The price is one cycle when a bank opens from shut, which
happens after idle or a position-only stretch. In full load the generic bank
never runs empty between blocks and stays open, and on a position stream the
next half is busy before the last one is released.

Lanes
~~~~~

Each lane produces one 32-bit word per cycle. The lanes decode ``LANES``
zigzag codes, sum them with a prefix adder in pipeline stages, and add the
running value of the component, which is the only one-cycle loop (one
32-bit add, masked to the component's size, cleared at its first row). A
block-buffer row holds eight words, so ``LANES`` must divide 8 and is 4 or
8. With 8 lanes a component takes four cycles and one row per cycle is
written. With 4 lanes two steps make a row. ``LANES`` is set after the first
synthesis to whichever value comes nearer to 50,000 placed cells.

Block buffers and output
~~~~~~~~~~~~~~~~~~~~~~~~

A block record allocates one of the two buffers. Positions go to rows 0 to 7
and generic component ``c`` (counted among the block's generics) to rows
``8*POS + 4c`` to ``8*POS + 4c + 3``. Position rows take the write port
ahead of lane rows. A block is released when its position rows and all
``4g`` lane rows are written, in the cycle of the last write, so that
with two buffers a stream of short blocks still leaves at one beat per
cycle. The drain then reads
rows from 0 upward into an output queue of two or three entries, whose head
flops drive ``out_``. The last write is in the macro at the end of that
cycle, and the registered first read reaches the macro a cycle later. A
buffer being drained is never written, so each single-port macro sees only
reads or only writes at a time.

Memories
--------

=================================  ======================  =========================  ====================================
Instance                           Macro                   Size                       Use
=================================  ======================  =========================  ====================================
``u_in_fifo/u_ram_lo/u_macro``     ``fakeregfile_128x64``  128 x 64, 1 read, 1 write  input buffer, bits 63:0
``u_in_fifo/u_ram_hi/u_macro``     ``fakeregfile_128x64``  128 x 64, 1 read, 1 write  input buffer, bits 127:64
``u_pos_pred/u_hist_a/u_macro``    ``fakeregfile_128x64``  128 x 64, 1 read, 1 write  history for operand a, bits 47:0
``u_pos_pred/u_hist_b/u_macro``    ``fakeregfile_128x64``  128 x 64, 1 read, 1 write  history for operand b, bits 47:0
``u_pos_pred/u_hist_c/u_macro``    ``fakeregfile_128x64``  128 x 64, 1 read, 1 write  history for operand c, bits 47:0
``u_blk_buf/u_ram0/u_macro``       ``fakeram7_64x256``     64 x 256, 1 port           block buffer 0
``u_blk_buf/u_ram1/u_macro``       ``fakeram7_64x256``     64 x 256, 1 port           block buffer 1
=================================  ======================  =========================  ====================================

The kit gives these macros as abstract views with typical-only timing (0.7 V,
25 C), with 218 ps from clock to output and 50 ps of setup and hold on
every input. Every figure below that uses them is an estimate, and signoff derates
them by 10%. The testbench uses the project's own simulation models in
``tb/macros/``. No read and write of one register-file address in one cycle
is relied on.

Clocks and resets
-----------------

``clk`` clocks everything except the request side of the register port,
which runs on ``cfg_clk``. A register access crosses by the four-phase
handshake. ``reg_req`` is registered on ``cfg_clk`` and passes two ``clk``
flops (``vsd_sync``). The access is done on the tables and STATUS in the
``clk`` domain, and a done level returns through two ``cfg_clk`` flops to
``reg_ack``. Address, write data and the read data are held stable by the
protocol and cross as data qualified by the handshake, with no synchronizer
of their own. Read data is loaded into ``cfg_clk`` flops on the edge at which
``reg_ack`` rises. A qualified bus must settle within one period of the
receiving clock, because its qualifier passes two flops of that clock. The
functional constraints bound every path between the registers of the two
clocks by one ``clk`` period (909 ps) in both directions, which for the
paths into ``cfg_clk`` is well inside its own period of 5 ns. Sign-off
bounds the paths from ``scan_in`` into the ``cfg_clk`` flops, which carry no
data in this mode, by the 5 ns alone. It checks no hold across the crossing
in the functional mode. The flow keeps those hold checks, because it repairs
the shift mode's hold from the same file, and in shift mode both clocks run
from one tester edge.

``rst_n`` passes ``u_rst_sync`` and one more register to become ``rst``, the
synchronous core reset of every unit. ``cfg_rst_n`` has its own synchronizer
on ``cfg_clk`` in ``u_regs``. Flops use a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset. Every handshake output is a
flop ANDed with its domain's out-of-reset flop, so no port offers or takes a
transfer while the logic behind it is in reset. Reset lengths and their
effects are given in the interface document.

Clock gates
~~~~~~~~~~~

The core clock reaches a register through at most three gates in series.
An idle gate stops the whole core when nothing is in flight, a unit gate
below it stops one unit while that unit has no work, and the leaf gates that
synthesis infers from register enables sit below those. Before this level
existed every gate was a leaf, so the tree down to the clock pin of every
gate toggled in every cycle, busy or not. The placed design with ideal
clocks drew 11.78, 6.46 and 1.71 mW at SS on full load, positions and idle
(runs/p01), and the routed one 18.15, 9.99 and 4.12 mW (s04 on r09), so the
tree costs about 6.4, 3.5 and 2.4 mW.

Each architectural gate is a ``vsd_icg`` instance in ``vsd`` whose name
starts with ``u_gate_``, with ``scan_en`` on its test input. The flow finds
them by that name, builds the tree from the root to them and then below each
of them, and does not split them. The bit-plane decoder and the position
predictor take the idle gate's clock and keep their unit gates inside their
own modules. The gates add about 350 cells to the synthesized netlist
(46,288 against 45,942, and 50 um² of area), most of them the 256 data muxes
of the output register.

=================  ===============  ===========  =======================================  ====================================
Instance           Parent           Enable flop  Drives                                   Open
=================  ===============  ===========  =======================================  ====================================
``u_gate_idle``    root             idle_open    every other gate, ``u_bitplane``,        while anything is in the core or a
                                                 ``u_pos_pred``                           beat has just been accepted
``u_gate_fifo``    ``u_gate_idle``  fifo_open    ``u_in_fifo`` behind its port register:  from the cycle after a beat is
                                                 write address, occupancy, reads, both    accepted until the buffer is empty
                                                 macros, head, skid
``u_gate_unpack``  ``u_gate_idle``  unpack_open  ``u_unpack``                             while the input buffer or the
                                                                                          unpacker holds anything
``u_gate_lanes``   ``u_gate_idle``  lanes_open   ``u_prefix``                             while a generic component is in the
                                                                                          bank or the lanes
``u_gate_blk``     ``u_gate_idle``  blk_open     ``u_blk_buf`` apart from its output      while a block is on its way from the
                                                 queue: record queue, buffer state,       input buffer or holds a buffer
                                                 writes, drain, both macros
``u_gate_out``     ``u_gate_idle``  out_open     ``u_blk_buf`` output register and skid   from a read command until the last
                                                                                          beat has left
=================  ===============  ===========  =======================================  ====================================

Every enable is a flop on the root clock in ``vsd``. Its input is the
condition under which a register behind the gate could load in the next
cycle, taken from the unit's own state and from the unit upstream:

================  ===========================================================================
Enable flop       Set when, in the cycle before
================  ===========================================================================
idle_open         ``rst`` is due next, any other enable is set on the same edge, or the
                  bit-plane decoder, the predictor or the reference port is not empty
fifo_open         ``rst`` is due next, a beat is accepted on ``in_``, or the input buffer is not
                  empty
unpack_open       ``rst`` is due next, or the input buffer or the unpacker is not empty
lanes_open        ``rst`` is due next, the count of generic components in flight is not zero
                  now or next, or the lanes are not empty
blk_open          ``rst`` is due next, or the input buffer, the unpacker or the block buffers
                  are not empty
out_open          ``rst`` is due next, or a read command, read data or a beat in the output
                  register is present
================  ===========================================================================

A gate that opens a cycle late loses data without any sign, so each enable
is checked against the earliest cycle at which its registers can load. A
beat accepted in cycle ``t`` sets ``port_valid`` for ``t+1``, when the
back end writes it to the macros, and the accept itself set ``fifo_open``.
The unpacker takes beats only from the input buffer's head, which can hold a
beat only if the buffer was not empty in the cycle before. A block record
needs a parsed header, and position rows, lane rows and drain reads come
only for a block that holds a buffer, so ``blk_open`` follows the input
buffer, the unpacker and its own state. Read data reaches the output
register two cycles after its read command, and the command sets
``out_open``. The bit-plane decoder loads only on a plane group from the
unpacker, and the predictor only on a vertex from the decoder, so both are
covered by ``idle_open``, which also includes the reference port in case a
reference beat is taken on its own. A unit that reports empty must load no
register while its inputs are idle, because its clock may stop at any
time. The gates inside the decoder and the predictor have enable flops on
the idle clock, and these see at least five core edges between the first
accepted beat and the first plane group.

The lanes are gated on a count of generic components at the top. It goes
up when the decoder takes the first plane group of a generic component and
down when the lanes take the last row of one. The decoder can offer a row
only after all planes of its component are in, so the count is at least one
in every cycle with ``gr_valid``, and a row taken in cycle ``t`` keeps the
lanes busy in ``t+1`` through the count of cycle ``t``. The count never
passes 9 (eight bank entries and the row in the decoder's output register).
On a position-only stream and at idle the count stays at zero and the lanes'
gate never opens.

For example, with the core idle, a beat accepted in cycle ``t`` sets
``idle_open`` and ``fifo_open`` on the edge that ends ``t``. Both gates pass
the edge that ends ``t+1``, where the beat is written, and ``unpack_open``
and ``blk_open`` rise on that same edge because the input buffer is no
longer empty. The beat reaches the buffer's head in ``t+4``, and the
decoder is offered the first plane group in ``t+7``. The port side never
waits for a gate, since ``in_ready``, the port register and the reference
port stay on the root clock, and the stream keeps its rate from the first
beat.

Reset
~~~~~

Each enable flop also takes ``~rst_sync_n``, which is the value that
``rst`` takes on the next edge. Every gate is therefore open in each cycle
in which ``rst`` is 1 and in the cycle after it, so every flop with a
synchronous reset sees all the internal reset edges (at least five with the
8-cycle minimum of ``rst_n``). The units are empty after the reset, and the
gates close on the second edge after ``rst`` falls. In simulation the
enable flops are unknown until the synchronizer has passed the first low
``rst_n``, and the gated clocks with them, which is harmless because no
output is judged before the reset has acted.

Root clock and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These flops stay on the root clock, because they watch a port or the
register port:

* the reset synchronizer, ``rst``, the gate enables and the generic count,
* the input buffer's port register (``ready_q``, ``port_valid`` and
  ``port_data``), on its second clock input ``clk_port``,
* the reference port,
* the register port with its synchronizers, STATUS and the tables, which
  software writes while the core is idle. The tables load only on an access,
  whose enable comes from the synchronized request.

The output register of the block buffers and its skid take their own clock
input ``clk_out`` from ``u_gate_out``. The output register loads on a select
that depends on ``out_ready``, and a leaf gate on that select would place
``out_ready`` on a gate enable in the same cycle (four such gates, 101 to
130 ps early, in the clock report of s04 on r09). The output register
therefore carries the attribute ``vsd_keep_mux``, and synthesis must keep
its data mux in place of a leaf gate. The read address is loaded from the
drain row in every cycle, so it needs no enable. The drain row itself has a
synchronous reset ahead of its enable, which synthesis never turns into a
gate.
In the register port, the command flops load in every ``cfg_clk`` cycle
while no request is registered and hold from the edge that registers one,
which leaves ``reg_req`` on the request flop alone.

Test
----

Every flop is on one of 16 scan chains, stitched by location after global
placement, with a lockup latch wherever a chain passes from one clock to the
other. Each chain takes a band of the core, and within it the flops of one
clock gate follow each other, so that few scan hops cross between two gates'
branches of the tree, where the skew would need hold buffers. In shift mode both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` at 1. The clock gates are ``ICGx*`` cells inferred in
synthesis from register enables, with ``scan_en`` on their test pin. The
gates of the two banks are ``vsd_icg`` instances, one for each slot word of
each entry and one above each bank, and so are the architectural gates, all
with ``scan_en`` on their test input, so shift mode clocks every flop through
all three levels of gates. At least 90% of
the flops sit behind a gate. Gate enables are taken from flops, because a
port input that reached an enable in the same cycle would take the port's
budget.

Floorplan
---------

The outline is 2:1 with the north edge long, at a starting utilization of
54%. With the plan's estimate of 7,000 um² of cells and the macros from the
kit's LEF (five register files of 8.36 x 33.6 um and two RAMs of 33.25 x
46.8 um)::

    macros  5 x 8.36 x 33.6  + 2 x 33.25 x 46.8  = 1,404.5 + 3,112.2 = 4,516.7 um²
    core    (7,000 + 4,516.7) / 0.54             = 21,327 um²
    height  sqrt(21,327 / 2)                     = 103.3 um
    width   2 x 103.3                            = 206.5 um

The flow rounds this to whole rows (0.27 um) and sites (0.054 um). The
outline is fixed from the synthesized area at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fa94c73. Its synthesis has 45,820 cells and
7,880 um² of standard cells (12,290.5 um² with the macros' Liberty area),
and ORFS counts 12,399 um² of design at the floorplan, so the outline is::

    core    12,399 / 0.54              = 22,961 um²
    core    216.54 x 106.11 um          (22,977 um², 2.04 : 1)
    die     220.86 x 110.43 um          (a 2.16 um margin on every side)

The floorplan keeps this outline from here on. A later change to the RTL
needs a reason from a report, a review or a failing test, and the run record
that gives it.

::

      north edge, west to east:   in_ pins            ref_ pins          out_ pins
    +------------------------------------------------------------------------------+
    | reg  | ram_lo >| FIFO |< ram_hi | unpacker | ref port | ram0 >| out |< ram1  |
    | clk  |         |      |         |          |          |       |     |        |
    | rst  |-----------------------------------------------------------------------|
    | scan | bit-plane decoder  | hist_c >| loop |< hist_b | lanes                 |
    |      |                    | hist_a >|      |         |                       |
    +------------------------------------------------------------------------------+
      (> and < mark the pin edge of each macro)

Pins
~~~~

The north edge carries 455 pins on M5 and M7, in the order ``in_`` (130),
``ref_`` (66) and ``out_`` (259), with data bits ascending from west to
east. Spread evenly they would be 206.5 / 455 = 0.45 um apart. We place each
group over its logic instead. The ``out_`` pins lie over ``u_ram0``, the
output channel and ``u_ram1`` (33.25 + 25 + 33.25 = 91.5 um), so they are
91.5 / 259 = 0.35 um apart, and alternating between the two layers puts one
every 0.71 um on each (14 M5 tracks or 11 M7 tracks). The ``in_`` and
``ref_`` pins share the remaining 115 um, 0.59 um apart. M6 over the block
buffers carries only ``out_`` nets.

The west edge carries the register port (73), clocks and resets (4) and scan
(34), 111 pins along 103.3 um, one every 0.93 um on M4 and M6.

Macros
~~~~~~

Every macro has its signal pins on M4 along its west edge and blocks M1 to
M4, so each pair is placed to face one shared channel, with one of them
mirrored (``MY``). No macro is turned by 90 degrees. Every macro has a
keep-out halo, which comes out of the channel widths below, so the flow sets
its own in place of the kit's 10 um default.

=========================  ======  =====================================================  ===============
Instance                   Orient  Place                                                  Pins face
=========================  ======  =====================================================  ===============
``u_blk_buf/u_ram0``       MY      flush with the north edge, west of the output channel  output channel
``u_blk_buf/u_ram1``       R0      north-east corner                                      output channel
``u_in_fifo/u_ram_lo``     MY      north-west, east of the register column                FIFO channel
``u_in_fifo/u_ram_hi``     R0      east of the FIFO channel                               FIFO channel
``u_pos_pred/u_hist_a``    MY      south of the reference port, west of the loop          loop channel
``u_pos_pred/u_hist_b``    R0      east of the loop channel                               loop channel
``u_pos_pred/u_hist_c``    R0      stacked with ``u_hist_b``                              loop channel
=========================  ======  =====================================================  ===============

``u_hist_b`` and ``u_hist_c`` stacked are 67.2 um tall, which leaves
103.3 - 67.2 = 36 um above them, less the halos, for the reference port.

Channels
~~~~~~~~

A channel holds the logic that serves its macros. We size it from the plan's
cell estimate, at the average cell of 7,000 um² / 50,000 = 0.14 um² and the
starting density of 54%, spread along the macro edge that faces it.

=======  ==========================================  ============  ==============================  ==========
Channel  Holds                                       Cells (plan)  Arithmetic                      Width, um
=======  ==========================================  ============  ==============================  ==========
output   output queue, skid, write arbitration,      4,000         4,000 x 0.14 / 0.54 / 46.8      about 25
         hold buffers of the block buffers                         = 22.2, plus the halos
loop     position loop, bypass and row flops,        4,000         4,000 x 0.14 / 0.54 / 67.2      about 16
         hold buffers of the history macros                        = 15.4
FIFO     FIFO control, port and prefetch registers   2,000 at      2,000 x 0.14 / 0.54 / 33.6      at most 15
                                                     most          = 15.4
=======  ==========================================  ============  ==============================  ==========

The FIFO row uses the whole estimate of the three small units as a bound.
The lanes sit south of the block buffers, and the bit-plane decoder in the
south-west under the input buffer and the unpacker. The placed design is
held to these rules (utilization, halos, pin sides, macro orientation and
the facing of pin edges, routing layers) by ``scripts/check_floorplan.tcl``
in CI.

Power grid
----------

The rails are on M1 and M2 along the cell rows, and they climb to M9
straps in one-cut via stacks. The M9 straps run north to south, 1.0 um wide,
one VDD and one VSS strap every 5.4 um, and they are the block's supply pins
(``VDD`` and ``VSS``). The pitch is set by the register files: at 8.36 um
wide, each must lie under a full strap of both supplies, which a 10.8 um
pitch did not give (run r07). Over every SRAM a grid of its own joins the
M4 supply stripes to M5 straps every 2.16 um, those to M6 straps every
4.32 um, and the M6 straps to the M9 straps above. M8 carries no power,
since an M8 mesh built as a separate grid was shorted by the rails' via
stacks (run s02). The signal layers M3 to M7 carry power only in those via
stacks and over the macros. Static IR drop must stay within 3% per
rail at SS, that is 0.03 x 630 mV = 18.9 mV, with each two-port macro
counted at 4 mW and each 64x256 macro at 6 mW. The macros alone draw
5 x 4 + 2 x 6 = 32 mW, or 32 / 0.63 = 51 mA on each rail. The standard-cell
current comes from the full-load activity.

Timing budget
-------------

At SS (0.63 V, 100 C) with LVT, the period of 909 ps less 27 ps of setup
uncertainty leaves 882 ps. With the 5% late derate on the data path, a
register-to-register path may take 882 / 1.05 = 840 ps before derating,
less the clock-tree derate on the branches that launch and capture do not
share. The two hardest paths, from the plan's estimates:

=====================  ==========================================================  =========  =======  =====
Path                   Parts, ps                                                   Total, ps  Derated  Slack
=====================  ==========================================================  =========  =======  =====
position loop          50 clock to Q, 60 bypass select, 90 carry-save, 180         410        431      451
                       16-bit carry-propagate, 30 setup
history read           240 macro clock to output (218 derated by 10%), then the    600        618      264
                       same 360 as the loop
=====================  ==========================================================  =========  =======  =====

The history read is the one place where a macro output passes more than a
short mux before a flop. Its figure rests on the typical-only macro view and
is an estimate. Macro inputs come from flops, and their 50 ps hold (also an
estimate) is met by hold buffers in the channels.

Every port goes straight into a flop or comes straight from one, placed by
its pin. Each budget is what the period leaves after uncertainty and the
outside delay, divided by 1.05:

===============================  ================================  ==========
Port                             Arithmetic                        Inside, ps
===============================  ================================  ==========
``in_`` inputs, ``out_ready``    (909 - 27 - 364) / 1.05           493
``out_`` outputs, ``in_ready``   (909 - 27 - 364) / 1.05           493
``ref_`` inputs                  (909 - 27 - 409) / 1.05           450
``ref_ready``                    (909 - 27 - 409) / 1.05           450
``reg_`` inputs and outputs      (5,000 - 27 - 2,500) / 1.05       2,355
``scan_`` in shift mode          (10,000 - 27 - 4,000) / 1.05      5,689
===============================  ================================  ==========

For an input this covers the input buffer, the wire and the flop's setup,
and for an output the clock to Q, the buffer and the wire to the pin, which
drives 2 fF.

Power
-----

The targets compare standard-cell power on three workloads. Idle must be
within 15% of full load, and a position-only stream within 35%. The targets
are stated at the slow corner, so power is read at SS on the routed design
with extracted parasitics, and TT is reported beside it.

==============  ====================  =======================================================
Workload        Bench run             Activity
==============  ====================  =======================================================
idle            ``test=idle``         clocked, set up, no traffic for about 3,000 cycles
position-only   ``test=positions``    a position-only table, as in the tiled binning pass
full load       ``test=full_load``    a position and 13 generic components at widths that
                                      average about 12 bits, input and output never stalled
==============  ====================  =======================================================

The power-ratio run reads each workload's activity from its bench run over
the traffic window (the idle period for idle) and divides. The idle target
means gating nearly every register and keeping the always-on clock trunk
short. The position-only target means gating off the lanes and the generic
bank whenever no generic component is in flight. The per-vertex path (loop,
history addresses and data with their hold buffers, reference port, row
assembly) runs every cycle in that workload, and is budgeted at 15% of full
load from the plan's estimate. Leakage counts fully at idle, so clock gates,
clock buffers and always-clocked flops stay off SLVT, and SLVT stays within
32% of the cells. An estimate from the placed netlist with the three
activities comes before RTL freeze.

Budget of the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block misses both ratios, at 22.7% for idle and 55.0% for
positions (s04 on r09). We split each figure of s04 into leakage, the
clock tree (the s04 figure less runs/p01, as above) and the dynamic power
of the cells, and budget each part at SS with the routed parasitics, cells
only. The targets are taken with two points to spare, at most 13% and 33%.
Leakage is expected to fall by half once the flow puts RVT cells on paths
with slack (``ASAP7_USE_VT`` with RVT and ``repair_timing -recover_power``).
That part is the flow's, and every row below counts it.

Full load keeps nearly every unit busy, so the gates save little there.
Only the output queue and the lanes stop in the gaps between blocks, and
the per-vertex changes in the predictor and the banks act on the 32 of 60
cycles in which a vertex moves.

===============================  =========  ===========
Full load, mW                    s04        estimate
===============================  =========  ===========
leakage                          1.02       0.51
clock tree                       6.37       6.2
cells                            10.76      10.3
total                            18.15      17.0
===============================  =========  ===========

The targets are then 2.2 mW for idle and 5.6 mW for positions.

At idle only the root clock runs. In the synthesized netlist it reaches the
idle gate, 31 flops that load in every cycle (reset, enables, the generic
count, handshake flops of the ports and the register port's
synchronizers) and ten leaf gates. Two of those stay open while the ports
are ready, the data registers of ``in_`` and ``ref_`` (154 flops, which
load zeros without a valid). After the flow's split into groups of eight
that is about 80 sinks, against roughly 2,400 before (every leaf gate after
the split, and 411 ungated flops), so the tree falls to a small fraction.

===============================  =========  ===========
Idle, mW                         s04        estimate
===============================  =========  ===========
leakage                          1.20       0.60
clock tree                       2.41       0.30
cells                            0.51       0.30
total                            4.12       1.20
ratio to full load               22.7%      7.1%
===============================  =========  ===========

A position-only stream keeps the input buffer, the unpacker, the position
bank, the predictor, the reference port and the block buffers' control
clocked. The lanes and the generic bank (about 60% of the flops, behind
``u_gate_lanes`` and the bank gate of the decoder) stop, and the output
queue runs only for the 8 output beats of each 32-vertex block. About a
third of the sinks of the old tree stay active, which leaves about 0.7 mW
of the tree above the leaf gates and the 1.1 mW below the open ones that
s04 shows over idle. In the cells, the stopped gates of the lanes and the
generic bank save about 0.3 mW.

The per-vertex path (predictor, reference port, read side of the position
bank and row writes) was 2.9 mW in runs/p01. We estimate what the changes to
the predictor and the banks save there: the ring of the last four vertices
about 0.2 mW (runs/p01), reading the position bank a row of four vertices at
a time about 0.3 mW, and loads on valid alone with held buses about 0.2 mW,
since this stream has a vertex in nearly every cycle. That is 2.2 mW. The
budget needs 1.1 mW.

===============================  =========  ===========  ===========
Positions, mW                    s04        estimate     budget
===============================  =========  ===========  ===========
leakage                          1.12       0.56         0.56
clock tree                       3.53       1.80         1.80
per-vertex path                  2.90       2.20         1.10
other cells                      2.44       2.14         2.14
total                            9.99       6.70         5.60
ratio to full load               55.0%      39.4%        32.9%
===============================  =========  ===========  ===========

Idle closes with room to spare. The position-only ratio does not close on
these estimates, and the gap of about 1.1 mW sits in the per-vertex path. The
largest part of that path that none of the changes touches is the hold
buffers on the history macros' inputs (about 960 of them, toggling with
every vertex), which a later clock on those macros would remove. The power
ratio script on the routed design decides, and these rows are estimates
until it has run.

Size
----

The plan's estimate, in placed cells:

===============================================  ======
Unit                                             Cells
===============================================  ======
input buffer, reference port, registers          2,000
unpacker                                         3,000
bit-plane decoder                                15,000
prefix lanes (8)                                 8,000
position predictor                               4,000
block buffers, with the macros' hold buffers     4,000
scan, clock gates, clock tree, repair            14,000
total                                            50,000
===============================================  ======

Synthesis counts, with each macro as one cell (runs/r01_trial_netlist.rst):

===============================================  ============  ============
Unit                                             first         current
                                                 synthesis     RTL
===============================================  ============  ============
bit-plane decoder                                24,538        23,562
prefix lanes (8)                                 6,966         6,273
block buffers                                    4,884         3,855
unpacker                                         3,514         3,572
position predictor                               2,914         3,355
input buffer                                     1,659         1,537
registers                                        977           975
reference port                                   363           331
total                                            45,856        43,505
===============================================  ============  ============

The first synthesis had a generic bank four components deep. The current
RTL has eight, and reads the banks through one-hot AND-OR selects, which
took the bit-plane decoder down from 38,378 cells at the same depth. The
current RTL places 43,689 cells before the clock tree, and the same RTL with
``LANES`` = 4 synthesizes 3,103 cells fewer, so eight lanes come nearer the
planned 50,000 and are used. That count holds no clock tree or hold buffers
yet, which the plan's last row covers. The design is not padded to reach the
estimate.
