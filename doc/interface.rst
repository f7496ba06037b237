Interface
=========

Shymkent-VSD (module ``vsd``) decodes compressed vertex attributes for one
shader core. The attribute fetch unit sends blocks of 32 vertices on the
compressed stream ``in_`` and, for every position vertex, one beat of
references on ``ref_``. The decoder rebuilds each block and sends it to the
vertex shader's input buffer on ``out_``, eight 32-bit words per beat. The
format of each block is given by one of two descriptor tables, which software
loads over a request/acknowledge register port clocked by ``cfg_clk``.
Everything else runs on ``clk``.

The testbench's cases and expected results come from the reference model
in ``model/``.

Ports
-----

Budgets are the maximum input or output delay outside the block, counted
from the mean arrival of the port's clock at the block's registers. The
minimum delay is 0 on every port. For timing, every input (the clocks
included) is driven by a ``BUFx2_ASAP7_75t_L`` cell and every output drives
2 fF.

=============  ====  =====  ========  ==========  ==========================================================
Port           Dir   Width  Clock     Budget, ps  Use
=============  ====  =====  ========  ==========  ==========================================================
``clk``        in    1                            core clock, 1.1 GHz (period 909 ps)
``rst_n``      in    1      async                 core reset, active low
``cfg_clk``    in    1                            register clock, 200 MHz or slower, asynchronous to ``clk``
``cfg_rst_n``  in    1      async                 register-port reset, active low
``in_valid``   in    1      clk       364         compressed stream
``in_ready``   out   1      clk       364
``in_data``    in    128    clk       364         word ``j`` of the beat in bits ``32j+31:32j``
``ref_valid``  in    1      clk       409         reference stream
``ref_ready``  out   1      clk       409
``ref_data``   in    64     clk       409         references of one position vertex
``out_valid``  out   1      clk       364         decoded output
``out_ready``  in    1      clk       364
``out_last``   out   1      clk       364         last beat of a block
``out_data``   out   256    clk       364         word ``j`` in bits ``32j+31:32j``
``reg_req``    in    1      cfg_clk   2500        request
``reg_ack``    out   1      cfg_clk   2500        acknowledge
``reg_write``  in    1      cfg_clk   2500        1 for a write, 0 for a read
``reg_addr``   in    6      cfg_clk   2500        register address
``reg_wdata``  in    32     cfg_clk   2500        write data
``reg_rdata``  out   32     cfg_clk   2500        read data
``scan_en``    in    1      shift     4000        scan shift enable
``scan_mode``  in    1      shift     4000        test mode
``scan_in``    in    16     shift     4000        chain inputs
``scan_out``   out   16     shift     4000        chain outputs
=============  ====  =====  ========  ==========  ==========================================================

The scan ports are timed only in shift mode, where both clocks run at
100 MHz. In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The
RTL drives ``scan_out`` with 0, and the chains are stitched in the layout
flow.

The module has one parameter, ``LANES`` (4 or 8, default 8), set from the
define ``VSD_LANES`` in ``rtl/vsd_config.svh``.

Handshakes
----------

``in_``, ``ref_`` and ``out_`` use the usual valid/ready rule. A beat moves
on a rising edge of ``clk`` at which valid and ready are both 1. Once valid
is raised it stays at 1, with the data unchanged, until the beat moves.
Valid never depends on ready, on either side. The decoder drives
``in_ready``, ``ref_ready`` and ``out_valid`` from flops, so none of them
depends on an input in the same cycle. The only exception to the rule is the
core reset, which withdraws ``out_valid`` (see `Resets`_).

The two input streams are independent. The decoder never makes one of them
wait on the handshake of the other, and a source must not either. A fetch
unit that holds back ``in_`` data until ``ref_ready`` is 1, or the reverse,
can deadlock the block, because the reference port buffers only a few beats
and takes a reference beat only together with the vertex that the compressed
stream supplies.

Stream format
-------------

Blocks and components
~~~~~~~~~~~~~~~~~~~~~

The compressed stream is a sequence of blocks, each covering 32 vertices. It
is read as 32-bit words, word 0 of a beat in ``in_data[31:0]`` and word 3 in
``in_data[127:96]``. Every block starts on a beat.

Each block selects table A or table B, and the table gives its components.
If the table's POS bit is set, slots 0, 1 and 2 are the position components
x, y and z (16 bits each, their descriptors are ignored), and each of slots
3 to 15 whose ENABLE bit is set is a generic component. If POS is clear,
every slot from 0 to 15 with ENABLE set is a generic component. The
component count is therefore ``n = 3*POS + (enabled generic slots)``, from 0
to 16, and the components are taken in slot order.

Header
~~~~~~

The header opens the block. Bit 0 of the block's first word is the table
select (0 for table A, 1 for table B). It is followed by one 6-bit residual
width per component, in component order, component ``k`` at header bits
``6k+6:6k+1``, where header bit ``b`` is bit ``b mod 32`` of word
``b / 32``. The header is ``ceil((1 + 6n) / 32)`` words long, which is at
most 4 words, so it always lies in the block's first beat. Unused header bits
are zero and are ignored.

As an example, take table A with POS set, slot 3 enabled as a 16-bit
component and slot 5 enabled as an 8-bit component, and every other slot
disabled. Then ``n = 5``. With widths of 5, 3, 0, 12 and 2 for x, y, z, slot
3 and slot 5, the header is one word:

=====  ============  =====
Bits   Field         Value
=====  ============  =====
0      table select  0
6:1    width of x    5
12:7   width of y    3
18:13  width of z    0
24:19  slot 3        12
30:25  slot 5        2
31     unused        0
=====  ============  =====

The header word is ``0x0460018A``.

Planes and padding
~~~~~~~~~~~~~~~~~~

The planes follow the header words directly. Each component in order
contributes ``w`` words, where ``w`` is its header width. Plane word ``j``
holds bit ``j`` of the 32 residual codes of the component, bit ``i`` for
vertex ``i``. A component of width 0 has no words and all its codes are 0.
After the last component's planes, the rest of the beat is padding, which
should be zero and is dropped. The next block starts with the next beat.

The example block has 1 + 5 + 3 + 0 + 12 + 2 = 23 words, so it takes six
beats with one padding word:

====  =============  ==============  ==============  ====================
Beat  Word 0         Word 1          Word 2          Word 3
====  =============  ==============  ==============  ====================
0     header         x plane 0       x plane 1       x plane 2
1     x plane 3      x plane 4       y plane 0       y plane 1
2     y plane 2      slot 3 plane 0  slot 3 plane 1  slot 3 plane 2
3     slot 3 pl. 3   slot 3 pl. 4    slot 3 pl. 5    slot 3 pl. 6
4     slot 3 pl. 7   slot 3 pl. 8    slot 3 pl. 9    slot 3 pl. 10
5     slot 3 pl. 11  slot 5 plane 0  slot 5 plane 1  padding
====  =============  ==============  ==============  ====================

If the slot 5 codes are 2, 2, 0 and 1 for vertices 0 to 3 and 0 for the
rest, plane 0 is ``0x00000008`` (only vertex 3 has bit 0 set) and plane 1 is
``0x00000003``.

A table whose components are all disabled gives ``n = 0``. Such a block is
one header word padded to a beat. It is counted as a parsed header, gives no
output beat and sets no error.

References
~~~~~~~~~~

Every position vertex takes exactly one beat of the reference stream, so a
block with positions takes 32 beats, in vertex order. Generic-only blocks
take none. The fields are:

==========  ======  ===================================================
Bits        Field   Meaning
==========  ======  ===================================================
7:0         da      distance back to vertex a
15:8        db      distance back to vertex b
23:16       dc      distance back to vertex c
25:24       pred    0 none, 1 a, 2 a + b - c, 3 reserved
63:26               ignored
==========  ======  ===================================================

Distances count position vertices, across blocks and tables, since the core
reset. For example ``ref_data = 0x0000000002030201`` asks for the
parallelogram prediction from the vertices 1, 2 and 3 back.

Decoding
--------

Zigzag
~~~~~~

Every plane code ``z`` is a 32-bit zigzag code of a residual ``r``, decoded
as ``r = (z >> 1) ^ -(z & 1)`` in 32 bits. Codes 0, 1, 2, 3 and 4 give 0,
-1, 1, -2 and 2.

Generic components
~~~~~~~~~~~~~~~~~~

A generic component has the size ``s`` of 8, 16 or 32 bits that its SIZE
field gives. Its residuals are differences along the block, so with
``value(-1) = 0``::

    value(i) = (value(i-1) + r(i)) mod 2^s     for i = 0 .. 31

The output word is ``value(i)`` zero-extended to 32 bits. In the example the
slot 5 codes 2, 2, 0, 1, 0 give residuals 1, 1, 0, -1, 0, so the values of
vertices 0 to 4 are 1, 2, 2, 1, 1. A 16-bit component at ``0xFFFF`` followed
by a residual of 2 gives ``0x0001``. Widths larger than ``s`` are legal, and
only the low ``s`` bits of the sum are kept.

Positions
~~~~~~~~~

Let ``P`` be the number of position vertices decoded since the core reset
before the current one, saturating at 128. A distance ``d`` is valid when
``1 <= d <= 128`` and ``d <= P``. Only the distances that the predictor uses
are checked: none for predictor 0, ``da`` for predictor 1, and ``da``, ``db``
and ``dc`` for predictor 2.

For each axis (x, y and z, 16 bits each), with ``A``, ``B`` and ``C`` the
positions of the vertices ``da``, ``db`` and ``dc`` back, the prediction is
0, ``A`` or ``(A + B - C) mod 2^16`` for predictor 0, 1 or 2. The position
is ``(prediction + r) mod 2^16``. Only the low 16 bits of ``r`` matter, so
only planes 0 to 16 of a position component affect the result, and widths
of 17 to 32 are legal.

If a used distance is invalid, the vertex predicts zero and DISTANCE_ERR is
set. Predictor 3 predicts zero and sets PREDICTOR_ERR, and its distances are
not checked. Either way the vertex still counts in ``P`` and is kept in the
history.

For example, after a core reset the first vertex (``P = 0``) decodes
normally with predictor 0, and predictor 1 with ``da = 1`` sets
DISTANCE_ERR. The second vertex (``P = 1``) with predictor 1, ``da = 1`` and
``db = dc = 0`` predicts the first vertex and sets no error. Later, a vertex
with ``ref_data = 0x0000000002030201``, ``A.x = 0x1000``, ``B.x = 0x0FF0``,
``C.x = 0x0FE0`` and x code 3 (``r = -2``) gets
``x = 0x1010 - 2 = 0x100E``.

Output
~~~~~~

A block leaves as 256-bit beats, in stream order. If the block has
positions, its first 8 beats hold them. Beat ``k`` (0 to 7) holds vertices
``4k`` to ``4k+3``, vertex ``4k+q`` in bits ``64q+63:64q`` as
``{16'b0, z, y, x}`` (x in the low 16 bits). Then every generic component in
slot order takes 4 beats, word ``j`` of its beat ``k`` holding vertex
``8k+j``. ``out_last`` is 1 on the last beat of the block. A block is
therefore ``8*POS + 4*g`` beats long for ``g`` generic components, at most
64.

The example block gives 16 beats, with positions in beats 0 to 7, slot 3 in
beats 8 to 11 and slot 5 in beats 12 to 15. Vertex 5 of the block lies in bits
127:64 of beat 1. Beat 12 carries vertices 0 to 7 of slot 5::

    out_data = 0x00000001_00000001_00000001_00000001_00000001_00000002_00000002_00000001

and beat 15 has ``out_last = 1``.

Errors
~~~~~~

Errors never stop or shift the stream. Each sets its own sticky bit in
STATUS. A block's error bits are set in STATUS by the cycle in which its
first output beat is offered.

=============  ============================================  ==============================================
Bit            Cause                                         Decoding
=============  ============================================  ==============================================
WIDTH_ERR      a header width of 33 to 63                    ``w`` words are consumed, planes 0 to 31 kept
DISTANCE_ERR   an invalid distance used by predictor 1 or 2  the vertex predicts zero
PREDICTOR_ERR  predictor 3                                   the vertex predicts zero
=============  ============================================  ==============================================

Rate
----

Positions are decoded at one vertex per cycle, and generic components at one
32-bit word per lane per cycle. With ``LANES = 8`` a generic component takes
four cycles and the output carries one beat per cycle. A block of ``B``
output beats then leaves at one beat per cycle when three conditions hold:

* Its unpacker cycles ``U`` are at most ``B``. The unpacker takes the
  header in one cycle and then one plane group per cycle. A group is the
  rest of a beat up to the end of the second component that it reaches, so
  ``U`` is about one more than the block's beats of planes, and one more
  again for each beat on which a third component would open.
* The header and position planes of the next block take at most 32 unpacker
  cycles. The generic bank holds eight components, which is 32 cycles of lane
  work, and it must keep the lanes busy while these pass. Any position width
  up to 32 (25 cycles) meets this.
* A block with positions has at least 32 beats, because its 32 vertices take
  32 cycles in the position loop.

Otherwise the block takes about the largest of ``U``, ``B`` and 32 cycles,
plus any cycles in which the lanes run dry. This is an estimate and binds
nothing. A stream of wider blocks is bound by its input. The input buffer
holds 128 beats, so the first condition needs to hold on average over a few
blocks. With ``LANES = 4`` a generic component takes eight cycles and the
lanes set the rate, at the same one word per lane per cycle.

The throughput figure ``words_per_lane_cycle`` is every 32-bit word on
``out_data`` (eight per beat) divided by ``LANES`` and by the cycles from the
first to the last output beat of the run, both counted. On the full-load
workload (a position and 13 generic components at widths that average about
12 bits) it must be at least 0.95. That workload meets the conditions, with
about 49 unpacker cycles for 60 beats and ``1 + 3*3 = 10`` cycles of header
and position planes against the bank's 32. On a position-only stream
the decoder must take at least 0.95 position vertices per cycle, counted over
the same window.

A block with 32-bit positions and 13 generic components of width 10 carries
230 words (3.83 a beat) in 58 beats, and takes 58 unpacker cycles for its 60
output beats, so it meets the first condition. The bench run ``test=wide``
measures it.

Registers
---------

The registers are in the ``clk`` domain and are reached over the register
port. All of them reset to 0 with the core reset, and the register-port
reset leaves them alone. Unused bits read 0.

=============  =================  =======  ==================================  ==============
Address        Name               Access   Bits                                After reset
=============  =================  =======  ==================================  ==============
0x00 to 0x0F   A_DESC0..A_DESC15  RW       [0] ENABLE, [2:1] SIZE              0
0x10 to 0x1F   B_DESC0..B_DESC15  RW       [0] ENABLE, [2:1] SIZE              0
0x20           A_CTRL             RW       [0] POS                             0
0x21           B_CTRL             RW       [0] POS                             0
0x30           STATUS             R, W1C   see below                           0x00000001
others                            R        read 0, writes are ignored
=============  =================  =======  ==================================  ==============

SIZE is 0 for an 8-bit component, 1 for 16 bits, and 2 or 3 for 32 bits.
Descriptor and control reads return what was written.

======  =============  =======  ============================================================
Bits    Field          Access   Meaning
======  =============  =======  ============================================================
0       IDLE           R        1 when no block data is held anywhere in the decoder
1       LAST_TABLE     R        table select of the last header parsed
2       WIDTH_ERR      R, W1C   sticky, set by a width of 33 to 63
3       DISTANCE_ERR   R, W1C   sticky, set by an invalid used distance
4       PREDICTOR_ERR  R, W1C   sticky, set by predictor 3
15:8    HEADER_COUNT   R        headers parsed since the core reset, modulo 256
======  =============  =======  ============================================================

IDLE covers the input buffer, unpacker, bit-plane decoder, lanes, position
predictor, block buffers and output. Reference beats waiting in the
reference port do not clear it, since they can belong to later blocks. IDLE
is registered and lags the pipeline by a cycle. A header is counted in
HEADER_COUNT at most 6 ``clk`` cycles after its first beat is taken, or after
the block ahead of it has left, whichever is later. A block has left once
its last output beat is taken or, if it has no components, once its header
is counted. A write to STATUS with bit ``k`` set clears error bit ``k``
(bits 2 to 4). The other STATUS bits ignore writes, so writing ``0x1C``
clears every error. After the 48 blocks of a stream on table A, with no
error, STATUS reads ``0x00003001``.

Register protocol
~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk`` with one
master:

#. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. They may change on the same ``cfg_clk`` edge as
   ``reg_req`` rises. It holds all of them until ``reg_ack`` is 1.
#. The block performs the access once and raises ``reg_ack``. While
   ``reg_ack`` is 1, ``reg_rdata`` holds the read data, or 0 for a write.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. Only then may the next request rise.

``reg_ack`` never falls while ``reg_req`` is 1, except in the register-port
reset. Inside, the request is registered on ``cfg_clk`` and passes two
``clk`` flops, and the access is performed on the ``clk`` edge that sees it.
A write takes effect, or a read takes its value, on that edge. The done level
then returns through two ``cfg_clk`` flops to ``reg_ack``. After the
``cfg_clk`` edge that registers the request, the two ``clk`` flops and the
access edge take at most four ``clk`` cycles (3.6 ns, one of them for the
phase between the clocks), which is less than one ``cfg_clk`` cycle. The two
``cfg_clk`` flops then take two or three edges, so ``reg_ack`` rises at most
four ``cfg_clk`` cycles after the edge at which ``reg_req`` is first seen
high, and falls likewise after ``reg_req`` is seen low. This holds while the
core is out of reset. An access held over a core reset is acknowledged at
most four ``cfg_clk`` cycles after the sixth ``clk`` edge after ``rst_n``
rises.

Table rule
~~~~~~~~~~

Software writes a table only while no block that selects it is in flight.
A block is in flight from the time it is issued to the fetch unit until its
header is parsed. A block copies its table when its header is parsed, and
later writes do not affect it. A write therefore affects only the headers
that are parsed after it is performed, and it is performed before
``reg_ack`` rises.

Software tells that a table is free from HEADER_COUNT. It numbers the blocks
it issues from the core reset on, counting every block. When the last block
issued that selects table A is block ``m``, table A is free once
HEADER_COUNT has passed ``m``, that is, once ``(HEADER_COUNT - m - 1) mod
256`` is at most the number of blocks issued after ``m``. The comparison
is modulo 256, so software must never have 256 or more blocks issued and not
yet parsed. IDLE alone does not show that a table is free, since it is also
1 in a gap in fetching while blocks wait in the fetch unit.

For example, software loads table A, issues blocks 0 to 9 on A, and meanwhile
loads table B, which no issued block selects. It then issues blocks 10 to 19
on B. Table A may be rewritten as soon as a read of STATUS shows
HEADER_COUNT at 10 or more.

Resets
------

Both resets are asynchronous inputs, active low, and each is applied and
released through its own two-flop synchronizer. Both clocks must run during
every reset.

==========  ======================  ======================================================
Reset       Minimum low time        Clears
==========  ======================  ======================================================
rst_n       8 ``clk`` cycles        all traffic, tables, STATUS and the count ``P``
cfg_rst_n   4 ``cfg_clk`` cycles    the register port's handshake, not the registers
==========  ======================  ======================================================

The core reset reaches the logic three ``clk`` edges after ``rst_n`` falls
(two synchronizer flops and one register), and every flop with a reset
clears on one edge. The 8 cycles leave at least five edges of internal reset
whatever the phase of ``rst_n``. The register-port reset lowers the request
register on its first internal edge. The ``clk`` side then drops its done
level within four ``clk`` cycles, under one ``cfg_clk`` cycle, and that low
level must pass the two ``cfg_clk`` flops of the acknowledge before the port
leaves reset. That takes up to four ``cfg_clk`` cycles.

Core reset alone
~~~~~~~~~~~~~~~~

From the third ``clk`` edge after ``rst_n`` falls, ``in_ready``,
``ref_ready`` and ``out_valid`` are 0. They can rise again from the fourth
``clk`` edge after ``rst_n`` rises, and the core has left reset by the sixth
edge. After the reset, ``in_ready`` and ``ref_ready`` are 1 by the sixth
edge. Everything in flight is dropped, including beats taken after
``rst_n`` fell, the input buffer, partial blocks, waiting reference beats and
the output. A beat offered on ``out_`` and not yet taken is withdrawn, so
the sink must drop the partial block. Tables, STATUS and ``P`` are cleared.
After the reset both sources restart at a block boundary, with the first
beat of a block on ``in_`` and the references of that stream's first
position vertex on ``ref_``.

A register access that is pending when the core enters reset gets no
acknowledge until the core leaves reset, and is then performed once. An
access performed in the three ``clk`` cycles before the internal reset
takes effect is lost with it, but its handshake completes. An access whose
request rises 3 ``clk`` cycles or more after ``rst_n`` falls is performed
once after the core leaves reset, and takes effect. An access whose request
rose earlier and overlaps ``rst_n`` low may or may not take effect, and a
read of it returns the old or the reset value.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` and ``reg_rdata`` go to 0 within 2 ``cfg_clk`` cycles of
``cfg_rst_n`` falling, and no access is performed while the port is in
reset. An access interrupted by the reset has been performed at most once.
Tables, STATUS and traffic are not affected. The port leaves reset on the
second or third ``cfg_clk`` edge after ``cfg_rst_n`` rises, and a
``reg_req`` that is 1 then (held over from before, or raised in the first
cycle) starts a new access.

Both together
~~~~~~~~~~~~~

Each reset does its own part, and no order between them is needed. A
request that stays high through both starts one access after both have
ended.

Where requests meet
-------------------

The table lists every place where two requests can meet on one address or
resource, and what happens.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - register write and header parse on one table
     - A header parsed before the request rises sees the old value, and one
       parsed after ``reg_ack`` rises sees the new one. In between, the order
       is free. The table rule keeps software out of this case.
   * - position row and lane row on one block-buffer port
     - The position row is written and the lane row waits a cycle. Rows have
       fixed addresses, so the output is the same either way.
   * - fill and drain of the block buffers
     - Never on one macro. A block is drained only after all its rows are
       written, and the next block fills the other buffer.
   * - history read and write of one slot
     - Never in one cycle. Distances 1 to 4 are served from flops, and a
       macro read at distance 5 or more is of a slot written at least three
       cycles before.
   * - input buffer write and read of one slot
     - Never in one cycle. A slot is read from the cycle after its write.
   * - register access during the core reset
     - Held without acknowledge and performed once afterwards, with the
       window described under `Core reset alone`_.
   * - register access during the port reset
     - Not performed. A request still high after the reset starts a new
       access.
   * - STATUS read and a header or error event
     - The read returns the value before or after the event. The order is
       free.
   * - error event and its clear in one cycle
     - The bit stays set.
   * - ``in_`` and ``ref_`` beats
     - Independent. The order between the streams is free, and the ``k``-th
       reference beat after the core reset belongs to the ``k``-th position
       vertex.
   * - table write while a block that selects it is in flight
     - A block whose header is already parsed uses its copy and is not
       affected. A block parsed after the write uses the new format. If that
       changes its header length or components, the stream loses block
       alignment, and the output is undefined until the next core reset.
