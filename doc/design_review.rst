Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reading only. Each finding below was shown with a concrete
case worked through the plan, and the plan was fixed before the
specification was written.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A stream that ends inside a beat is misparsed. An 11-component table
       at width 12 gives 135-word blocks, so a one-block draw leaves a spare
       word in its last beat. The unpacker took it as a header and parsed
       the next draw three words off.
     - high
     - Every block starts on a beat, and the encoder pads the last beat with
       zero words, which the unpacker drops.
     - ``test=padding``
   * - A format change is not atomic. Rewriting five descriptors takes about
       200 core cycles while old-format blocks wait in the input buffer, so
       headers were parsed with a mix of old and new descriptors and the
       stream lost alignment.
     - high
     - Two tables, a table select in every header, a copy of the table taken
       per block at its header, and STATUS bits for the last table selected
       and for idle.
     - ``test=registers``
   * - The lanes starve at every block boundary. With a generic bank two
       deep, the lanes waited 3 to 6 cycles per block while the next header
       and the position planes passed, giving 0.89 to 0.92 words per lane
       per cycle against 0.95, and 0.73 with positions in the last slots.
     - high
     - Positions occupy slots 0 to 2, the generic bank holds four
       components, and the position bank is double-buffered.
     - ``test=full_load`` (``words_per_lane_cycle``), ``test=positions``
       (``vertices_per_cycle``), and the short case of ``test=wide``
       (``short_words_per_lane_cycle``), whose four-beat blocks turn the
       block buffers every four cycles
   * - The second block buffer's pins face the back of the first. With both
       64x256 macros pinned on their west edge side by side, 681 nets had to
       cross the first buffer on M6, against about 548 usable tracks, and
       the second buffer's hold buffers had no room.
     - high
     - The first buffer is mirrored so that both face one output channel of
       about 25 um. Every pair of macros faces a shared channel, and no
       macro is turned by 90 degrees.
     - floorplan check (``scripts/check_floorplan.tcl``) in CI, and zero
       global-route overflow at the first placement
   * - Position latency is one cycle over. A row was written in the cycle
       after its fourth vertex reached the row flops, so its first vertex
       took seven cycles against six.
     - medium
     - The row is written in the fourth vertex's cycle 2 from the three row
       flops and the position register, and a partial row is written the
       same way when no vertex follows.
     - latency assertion in ``vsd_pos_pred``, in every bench run
   * - References cannot tell unwritten history from valid history. With
       absolute 16-bit indices, vertex 1 after reset could name index 65535,
       read a slot never written and get X with no error, and generic-only
       blocks let stale slots pass.
     - medium
     - References are distances of 1 to 128 counted in position vertices. A
       saturating count since the core reset decides validity, and the
       bypass tags carry the same qualifier.
     - ``test=errors``, ``test=resets``
   * - The throughput bar cannot be met for wide residuals. A position and
       eight generic components at width 16 need 179 input words for 40
       output beats, which is 44.75 cycles at four words a cycle.
     - medium
     - The full-load workload is a position and 13 generic components
       averaging about 12 bits (196 words for 60 beats), the figure counts
       every word on ``out_data``, and the interface states that wider
       streams are bound by the input.
     - ``test=full_load``, which prints its input words per output beat
       beside the figure
   * - Lane counts of 5 to 7 break the row mapping. At 6 lanes a component
       takes six cycles (0.89 words per lane per cycle), and six-word steps
       do not fill eight-word rows of a buffer with no write mask.
     - medium
     - ``LANES`` is 4 or 8.
     - ``LANES = 4`` simulation (``scripts/sim_lanes4.sh``) in CI
   * - A source that sends references first deadlocks. It filled the
       two-entry reference skid buffer and then waited on ``ref_ready``
       before sending compressed data, so both sides waited forever.
     - medium
     - The two input streams are independent, and the interface states that
       no source may wait on the other stream's handshake.
     - ``test=refs``, with references far ahead of and far behind the data
   * - The position-only power ratio does not close. With full load at a
       position and eight generic components, the loop ran 32 of 40 cycles,
       so the per-vertex path ran 1.25 times as often in the position-only
       run and was left only about 16% of full load.
     - medium
     - Full load is the widest legal block (60 beats), the per-vertex path
       is budgeted at 15% of full load, and an estimate from the placed
       netlist with the three activities is made before RTL freeze.
     - power-ratio run on the placed design, then on the routed design:
       48.6% of full load at SS routed (r19, s12), open after three attempts
   * - Power was to be read at a corner other than the targets'. At SS an
       SLVT scan flop leaks about 80 nW against about 1 nW at typical, which
       is worth 4 to 5 points of the 15% idle allowance.
     - medium
     - Power and IR drop are read at SS with TT beside, and clock gates,
       clock buffers and always-clocked flops stay off SLVT.
     - power-ratio run at SS and TT: idle 12.0% (TT 8.2%), position-only
       48.6% (TT 46.3%) routed (r19); SLVT 2.6% of cells, none on the clock

A second reading of the plan found three more cases, all of which held for
it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Distances that the predictor does not use forced a zero prediction.
       The second vertex after reset with predictor 1, ``da = 1`` and the
       unused ``db`` and ``dc`` at 0 predicted zero, and the first vertex
       after reset set the distance error on every correct stream. A model
       and RTL that followed the same rule would agree.
     - high
     - Only the distances used by the predictor are checked, none for
       predictor 0, ``da`` for predictor 1 and all three for predictor 2.
     - ``test=errors``, which includes that vertex and expects no error
   * - STATUS could not show when a table is free. With blocks on A, B, A, B
       queued, STATUS read the same after the first and the second B
       header, and IDLE is also 1 in a gap in fetching. Software that loaded
       A at the first B header misparsed the second A block and lost block
       alignment.
     - high
     - STATUS holds HEADER_COUNT, the headers parsed since the core reset
       modulo 256, and software rewrites a table once the count has passed
       the last block it issued on that table.
     - ``test=registers``
   * - Four generic components cannot keep the lanes busy while the next
       block's position planes pass. With 32-bit positions and 13 generic
       components at width 10, the header and position planes take 25
       unpacker cycles against 16 cycles of work in the bank, so the lanes
       run dry for about 11 cycles a block. The block also needs 64 unpacker
       cycles for its 60 output beats.
     - medium
     - The generic bank is eight components deep, which covers 25 cycles of
       header and position planes. ``test=wide`` rose from 0.817 to 0.940
       words per lane cycle. A plane group then became the rest of a beat,
       which can close one component and open the next, so the block needs
       58 unpacker cycles for 60 beats, and ``test=wide`` reads 0.9924 on
       the RTL.
     - ``test=wide`` (figure ``bench_wide_words_per_lane_cycle``)

Implementation found more faults in the design as first written. Each
changed, or would change, how a unit is built, not the interface, and each
was checked against the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The block buffer registered every macro input, so a row reached the
       macro one cycle after the position predictor offered it. The first
       vertex of a row then took seven cycles, the same fault as review
       finding 5 in another place.
     - medium
     - Write pins come from the position and lane output flops through the
       arbiter's mux, and only reads are registered. A freed buffer takes
       its first write two cycles after its last read command, so a read
       and a write never meet on one macro.
     - latency assertion in ``vsd_pos_pred``, in every bench run
   * - Every plane word toggled the D pins of all 11,456 bank flops, so a
       position-only stream paid for the idle generic bank (1.06 mW of
       7.94 mW at SS on the r02 placement).
     - medium
     - Each plane group of each bank gets its own copy of the plane word,
       zero unless that group is written, and the port data registers load
       zero while their valid is low.
     - power-ratio run: the generic bank's isolation gates took 0.16 mW of
       r13's position-only run, and 0.02 mW with the split plane word of r15
   * - Clock-gate enables are not all registered. The clock report on the
       r07 database finds ``out_ready`` reaching three clock gates and
       ``reg_req`` one through logic in the same cycle. The plan registers
       every enable, so that a port keeps its whole budget.
     - low
     - Fixed in the power change, which registers every gate enable (second
       reading below). Before it, the gating check on the worst of them
       (from ``out_ready``) met setup with 73.9 ps to spare at SS on r07.
     - clock report (``make clock-report``), sign-off timing: no clock gate
       on a port path after the tree in r11, and the port budgets are met in
       s12 (r19)

Clock gates, banks and position loop
------------------------------------

The power change adds a level of architectural clock gates with registered
enables, a ring of the four newest positions, row reads of the position
bank, plane groups that can close one component and open the next, and a
power budget for the three workloads. It was reviewed the same way, against
the requirements and the changed plan only. We took each gate from the cycle
it shuts to the first cycle its registers must load, woke the core from a
long idle on each stream alone and on both, reset it in mid-transfer,
shifted the chains, ran the grouping rule over padding, zero widths, widths
of 33 to 63 and the last group of a block, stepped the ring through the
position loop, and recomputed the budget from its own rows.

These cases held. The fifo, unpack, blk, out, lanes, position, pred and ref
gates are open by their first load, and a reset clears every flop that it
must, either through a gate that the reset holds open or because the flop
stays on its unit clock. Shift mode clocks every flop, since every gate takes
``scan_en``. A register access during idle needs no gate, because the port,
STATUS and the tables stay on the root clock. In cycle 1 the ring holds the
vertices 1 to 4 back, distance 4 reads the entry before it is overwritten,
and the first vertex of a row still reaches the block buffer in its sixth
cycle. Widths of 33 to 63 keep planes 0 to 31 and the padding of the last
beat is dropped. Hold across the new tree level was not worked, because the
plan gives no latency or skew for the gated branches, so it is left to
sign-off timing at FF. There, s10 on r16 found -1.6 ps in the functional
mode and -8.3 ps in the shift mode, on register-port crossings whose D-pin
checks the flow's own timing had dropped. The eco-post stage puts hold
cells on every endpoint within 2 ps in both modes on the extracted wires of
the routed block, with only their own nets routed, and s19 on r27 meets
hold in every mode and corner (runs/r26_checked_routes.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The idle gate opens a cycle late. After a long idle a beat is
       accepted on ``in_`` in cycle ``t``, and ``fifo_open`` rises at the edge
       that ends ``t``. The rule sets ``idle_open`` when another enable is
       set, and none is set in ``t``, so ``u_gate_idle`` blocks the edge that
       ends ``t+1``. The back end should write the beat at that edge, and the
       port register reloads there, so the beat is lost. The wake-up example
       assumes that the accept sets ``idle_open``, which the rule does not
       say. With the predictor's gates merged in, ``u_gate_ref`` falls under
       ``u_gate_idle`` as one of its other gates, and a reference beat that
       arrives alone after idle is lost the same way.
     - high
     - ``idle_open`` is set from the inputs of the other enable flops, not
       their outputs, which takes in the accepts on ``in_`` and ``ref_``.
     - ``test=wakeup``, with blocks after idle gaps of 1 to 40 cycles and
       reference beats ahead of their blocks (passes on the merged RTL; a
       copy whose idle gate opens a cycle late fails it at block 0)
   * - The generic bank gate shuts after a component's first row. A block
       with one generic component of width 12 arrives after idle. The
       component closes in cycle ``T``, and its first row loads into the
       ``gr_`` register at the end of ``T+1`` because the entry was busy in
       ``T``. In ``T+1`` the entry is done rather than busy, ``gr_valid`` is
       still 0 and the bus carries the next header, so ``generic_on`` is 0 in
       ``T+2``. The lanes take row 0 at the end of ``T+2`` while the shut
       register keeps it, and take it again in ``T+3``. Full load and
       ``test=wide`` keep ``gr_valid`` high between components and miss it.
     - high
     - ``generic_on`` follows ``entry_busy``, which covers an entry from
       its first plane group until its last row has left, and ``gr_valid``.
     - ``test=wakeup``, with blocks of one generic component (passes; a copy
       whose gate shuts after the first row fails it at out beat 1921)
   * - A plane group can open two components. Take the interface's example
       block with x at width 2. Beat 0 holds the header, x planes 0 and 1 and
       y plane 0. The first group starts with no component in progress, so x
       is the first component it reaches and y the second, and the rule runs
       the group to the end of the beat. It opens x and y, but ``pl_group``
       names one opening lane and gives the lanes below it to a component in
       progress that does not exist. A group after a zero-word group, or
       after one that ended with its second component, does the same.
     - high
     - A group ends at the end of its beat or at the end of the component
       that it opens, whichever comes first. Only a group that starts inside
       a component may close it and open one more.
     - ``test=padding``, with the block of header, x0, x1 and y0 (passes; a
       copy that opens two components in one group fails it at out beat 480)
   * - Zero-width components after a beat's last word have no beat. A table
       with POS set and no generic slots, at widths 3, 0 and 0, gives a
       one-beat block of the header and x planes 0 to 2. x ends on the last
       word, so the rule leaves y and z to the next group, whose beat is the
       next block's header. The plan also says that the opening fields hold
       still through zero-word groups, and those are the groups in which y
       and z open.
     - medium
     - Zero-width components after a block's last plane word get zero-word
       groups on that beat before the next header is taken, and the opening
       fields load on every group that opens a component.
     - ``test=padding``, with this block followed directly by the next
       (passes; a copy without the zero-word groups hangs there)
   * - The position-only ratio does not close. From the budget's own rows
       the estimate is 6.70 / 17.0 = 39.4% of full load, over the
       specification's 35% and not only over the 33% that keeps two points
       to spare. The budget row reaches 32.9% only with the per-vertex path
       at 1.10 mW against the estimated 2.20 mW. Both rows also assume that
       leakage halves, which none of these changes does. Without that, the
       budget row is 6.16 / 17.51 = 35.2% and the estimate 41.5%. A third of
       the 2.41 mW idle tree is 0.80 mW rather than 0.7. Idle closes at 7.1%,
       and at 10.3% if leakage stays.
     - high
     - None in this change. To reach 33% the position-only stream needs
       about 1.1 mW more saving, or 1.5 mW if leakage stays as in s04, and
       the ratio stays pending until the routed design is measured.
     - power-ratio runs (``test=idle``, ``test=positions``,
       ``test=full_load``): 48.6% after the clock tree in r11, 43.5% in r15,
       48.5% routed with the released RTL (r16), 48.6% after the ECO
       stages (r19), open
   * - The reset text promises one gate edge too many. It says that every
       gate is open in each cycle in which ``rst`` is 1 and in the cycle
       after. Each enable flop takes ``~rst_sync_n``, as ``rst`` does, so the
       reset term is 1 in the cycles in which ``rst`` is 1 and 0 in the
       cycle after. No register in the plan needs that edge, but an
       assertion written from the text fails on every reset.
     - low
     - The text names the cycles in which ``rst`` is 1 only.
     - text fixed in the plan and in ``vsd.sv``; ``test=resets`` passes
   * - The output skid can put ``out_ready`` back on a gate enable. The skid
       loads when read data arrives while the head beat is not taken, which
       depends on ``out_ready``. Only the output register and the drain row
       counter carry ``vsd_keep_mux``, so synthesis can infer a leaf gate on
       the skid with ``out_ready`` on its enable.
     - low
     - The skid entries load on every beat of read data, and only its
       one- and two-bit pointers depend on ``out_ready``, too few flops for
       a gate.
     - clock report (``make clock-report``): no clock gate on a port path
       after the tree in r11, nor in r16 routed
