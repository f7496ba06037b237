r24: port skew and hold on extracted wires
==========================================

r23 met every sign-off check but two: hold at FF (-3.1 ps in the
functional mode, -5.9 ps in the shift mode) and the port skew of ``clk``
(66.0 ps at SS, 46.0 ps at TT, against 45.45 ps), both of which r19 had
met. r24 mends both causes and builds the layout again from r23's routed
database.

Causes
------

Hold. The ECO stage (``flow/eco.tcl``) repairs hold with a 3 ps margin and
then routes every signal net again from its guide. On r23 its repair
ended at -1.6 ps at FF, and the routing round took hold to -5.9 ps on new
wires; the same-footprint swaps after it mended none of the 38 endpoints.
The flow met hold only where the repair reached its margin and the round
moved hold by less than that margin, as on r19 (+0.3 ps).

Port skew. The ECO's clock-pin moves (``eco_port_skew`` in
``flow/eco_clock.tcl``) aimed each port register at a mean that the ECO
computed otherwise than sign-off, in three ways:

* the mean and each register's arrival were the late arrival, where
  sign-off takes the latency midway between early and late (the
  constraints' own helper, ``/opt/signoff/sdc.tcl``): on r23's final
  database the late mean was 538.8 ps and sign-off's 503.2 ps at SS;
* the port registers on the output side were the start of the worst path
  to each output only, so ``u_in_fifo.ready_q``, at 66.0 ps the latest
  register in s14, was not among them;
* the moved pins' nets had no extracted wire until the routing round, so
  the ECO timed them without one. Sixteen leaf buffers of the output
  registers' tree moved to one net came out 80 ps later than estimated,
  and 158 of the output registers ended 45 to 50 ps after sign-off's mean.

A probe session on r23's final database with sign-off's SPEF, the
functional constraints and the helper's measure, over the registers of
every path from an input and to an output that is not under
``set_max_delay``, gave sign-off's figures exactly: 466 port registers of
``clk``, a mean of 503.2 ps, ``ready_q`` at +66.0 ps and 161 over 45.45 ps.
The probe is not part of the repository.

Fix
---

* ``eco_port_skew`` uses that register set and measure (commit 676443a):
  every loaded corner, 5% of each clock's period less 10 ps for the
  routing round, both clocks, and at most two moved pins on one net.
* A new stage, ``make eco-post`` (``flow/eco_post.tcl``, commits 529e09a,
  6ce5e88 and 292d49d), runs after eco-vt on extracted wires only. Each
  round, in an OpenROAD session of its own (``flow/eco_post_round.tcl``),
  extracts and times the database that the round before it left, makes
  same-footprint swaps for setup, slew and hold, gives the driver of a pin
  within 2% of the slew limit a larger twin, and then either moves port
  registers (while one lies outside the limit less 3 ps: late ones up
  their branch, the moves that bring the most late port registers within
  the band first; an early one a clock buffer of its own) or puts a hold
  cell at each endpoint within 2 ps in either mode. The stage ends when a
  round has nothing to edit.
* Only the nets that an edit touched are routed (``flow/eco_route_nets.tcl``).
  Every other routed signal net is held for the time of the route as a
  special net with a copy of its wire as special wires, its own wire
  detached and its instance pins disconnected, so that global and
  detailed routing see it as a fixed obstruction. The wires are then put
  back and each held net's wire is compared, by length and entry count,
  with the one before; any difference stops the stage.

Three things were found on the way, each in a session on r23's database:
the detailed router stops on guides of special nets that no longer meet
their pins (DRT-0218), so held nets lose their guides; with the held
nets' instance pins still connected it stops with "Preferred access point
is not found" (DRT-0300) before it writes any wire; and with the pins
disconnected but the wires attached it destroys every held net's wire.
The last case is the one on which the comparison above fired::

    ECO: held net _00000_ changed: ... 10 to none
    ECO: held net _00001_ changed: ... 10 to none

With the wires detached, eight nets around four trial hold cells routed
with 0 violations in about two minutes at four threads, and extraction of
the result against the database's own SPEF differed in resistance on
exactly the four rerouted nets (the four new ones aside); 735 nets
differed in capacitance, by coupling to the new and removed wires. A
second call of the global router in one session wrote guides that missed
the pins of the nets it routed (DRT-0218 again), so each round has a
session of its own.

Trial on r23
------------

The stage ran on r23's eco-vt database (``make`` of the ORFS ``run``
target into a scratch folder, 3 threads). Round 0 made two moves::

    ECO-POST: clock clk, limit 45.45 ps: mean 503.2 ps slow, 294.1 ps fast, 466 port registers, -45.5 to +66.0 ps, 161 over 45.45 ps
    ECO-POST: clock pin clkbuf_0_out_clk_regs/A from out_clk_regs to delaynet_19_clk, 48.0 ps earlier, 262 sinks, 209 late port registers, 1.1 um
    ECO-POST: clock pin clkbuf_0_clk_regs/A from clk_regs to delaynet_127_clk, 51.9 ps earlier, 122 sinks, 6 late port registers, 7.0 um
    ECO-POST: clock clk, limit 45.45 ps: mean 502.2 ps slow, 293.4 ps fast, 466 port registers, -44.4 to +30.1 ps, 0 over 45.45 ps

The moves cost setup into the moved registers (-0.1 ps at SS) and hold at
FF (-13.8 ps). A round of 42 hold cells, then 109 SLVT swaps and a round
of 3 hold cells, left the flow's timing at +12.5 ps setup at SS and
+2.0 ps hold at FF. That trial predates the slew step, the clock buffer
for early port registers, the choice of hold cell by deficit and the
rerouting of router violations, so its rounds are not the stage's as
committed. ``signoff run
--only timing`` on its database passed every slack and clocks item,
with only the two pending rows failing because nothing failed under them::

    hold/func/FF    0.002029 ns (at least 0), u_bitplane.row_held[116]$_DFFE_PP_/QN to u_pos_pred.s0_res[20]$_DFFE_PP_/D
    hold/shift/FF   0.002029 ns
    port_skew/func/SS/clk: 0.044409 ns (at most 0.04545), u_bitplane.row_held[46]$_DFFE_PP_/CLK at 0.4578, mean 0.5022; 0 of 466 port registers over
    port_skew/func/TT/clk: 0.033016 ns

The last port register at SS was an early one, 1 ps inside the limit,
which led to the clock buffer for early port registers.

The run
-------

r24 ran in the working checkout on r23's build folder, copied, whose
stages through detailed routing carry the same input hashes as the
current files (synthesis to detailed routing are r23's, from commit
f53727f; runs/r23_buffer_release.rst). ``make eco-vt NUM_CORES=12`` at
commit 676443a ran the ECO stage and eco-vt again; ``make final
NUM_CORES=12`` at commit 254c127 ran eco-post and the final stage. Three
earlier starts of eco-post were stopped when the cases below were found
(slew, router violations, 64 router iterations), and their results were
removed.

ECO stage, with the port registers judged by sign-off's measure::

    ECO: clock clk, limit 45.45 ps, before the moves: mean 503.9 ps slow, 294.5 ps fast, 466 port registers, -46.6 to +97.2 ps, 441 over 45.45 ps
    ECO: clock clk after 18 moves and 0 buffers removed, before routing: mean 503.2 ps slow, 294.0 ps fast, 466 port registers, -45.8 to +91.1 ps, 263 over 45.45 ps
    ECO: clock pins moved 18, clock slew fixes 6, slew splits 8, shift-mode hold cells 56
    ECO: figure                 before   repaired     routed    swapped
    ECO: setup slow              -35.7        0.8      -58.8        9.8
    ECO: hold slow                 0.4        3.2       -0.5       -0.5
    ECO: hold fast                -5.8       -1.4      -10.7      -10.7
    ECO: hold endpoints             35          2         56         54
    ECO: slew                        0          0         10          1
    ECO: 128.4 min at 12 threads, peak memory 27.3 GB

The moves that the limit of two pins a net allowed left 263 port
registers outside the limit by the ECO's own estimate, on wires that were
not yet routed. The routing round (29,645, 4,974, 3,555, 136, 15, 6, 6 and
0 violations) took hold at FF from -1.4 to -10.7 ps, as in r23. eco-vt
found one register to move to RVT and left hold at -10.7 ps.

eco-post (32.0 min at 12 threads)::

    ECO-POST: round 0, before its edits: {setup slow} 9.8 {hold slow} -0.5 {setup fast} 227.5 {hold fast} -10.7 {hold endpoints} 53 slew 1
    ECO-POST: slew 332.57 ps from eco_shift_hold_4214734, HB1xp67_ASAP7_75t_SL to HB4xp67_ASAP7_75t_SL
    ECO-POST: clock clk, limit 45.45 ps: mean 504.7 ps slow, 295.0 ps fast, 466 port registers, -46.0 to +106.5 ps, 279 over 45.45 ps
    ECO-POST: clock pin clkbuf_0_out_clk_regs/A from out_clk_regs to delaynet_19_clk, 62.1 ps earlier, 189 sinks, 149 late port registers, 1.1 um
    ECO-POST: clock pin _64236_/CLK from clknet_1_0__leaf_clk to delaynet_109_clk, 87.5 ps earlier, 128 sinks, 128 late port registers, 24.7 um
    ECO-POST: clock pin clkbuf_0_clk_regs/A from clk_regs to delaynet_127_clk, 59.7 ps earlier, 111 sinks, 2 late port registers, 7.0 um
    ECO-POST: port register u_bitplane.row_held[46]$_DFFE_PP_/CLK at -46.0 ps is early, clock buffer on eco_post_clkdelaynet_014747
    ECO-POST: round 1, before its edits: {setup slow} -57.5 {hold slow} -0.7 {setup fast} 215.3 {hold fast} -37.8 {hold endpoints} 140 slew 1
    ECO-POST: round 1, 203 threshold-voltage swaps: {setup slow} 9.7 {hold slow} -0.7 {setup fast} 228.7 {hold fast} -37.8 {hold endpoints} 141 slew 0
    ECO-POST: clock clk, limit 45.45 ps: mean 502.6 ps slow, 293.8 ps fast, 466 port registers, -37.9 to +30.6 ps, 0 over 45.45 ps
    ECO-POST: 163 hold endpoints within 2.0 ps (163 in the functional mode)
    ECO-POST: round 2, 2 threshold-voltage swaps: {setup slow} 10.0 {hold slow} 3.9 {setup fast} 229.1 {hold fast} 1.9 {hold endpoints} 0 slew 0
    ECO-POST: round 0: 0 threshold-voltage swaps, port_skew+slew, 16 nets routed, 4 router violations left
    ECO-POST: round 1: 203 threshold-voltage swaps, hold+slew+drc, 327 nets routed, 4 router violations left
    ECO-POST: round 2: 2 threshold-voltage swaps, hold+drc, 6 nets routed, 0 router violations left
    ECO-POST: round 3: 0 threshold-voltage swaps, no edit left
    ECO-POST: setup slow               10.0
    ECO-POST: hold fast                 2.2
    ECO-POST: port registers outside 5% of the period: 0
    ECO-POST: hold endpoints below 0 ps in either mode: 0

In all: three clock-pin moves and one clock buffer for an early register
in round 0, five hold cells of the ECO given HB4xp67 for slew, 164 hold
cells (34 HB1xp67, 21 HB2xp67, 69 HB3xp67, 40 HB4xp67), 205 same-footprint
swaps (202 of them to SLVT for setup, in round 1), and 349 nets routed in
three routes. The router left two
violations with held nets in round 0 (a short on M6 between ``net6981``
and ``out_clk_regs``, a spacing on M4 between ``delaynet_109_clk`` and
``net10518``) and six in round 1; both sides were routed again in the next
round, and the last route left none. The stage's summary line "router
violations left" counts the nets of those violations (4 for round 0's
two), not the violations. The moves took setup at SS to -57.5 ps on the
paths into the moved registers, which the swaps of the next round brought
back to +9.7 ps, and hold at FF to -37.8 ps, which the hold cells mended.

Synthesis to detailed routing: r23's. The final stage gives a design area
of 15,278 um2 (66%). The routed block is shown in runs/img/r24_route.png.

Views and s16
-------------

``make view-files`` passed on r24's final database (80 arcs a corner
compared, none beyond tolerance; the copy with ``out_data[0]`` 10% slower
failed by 64.78 ps at SS; both SDCs read back to sign-off's files at SS,
TT and FF), and ``make views-copy`` put its LEF and Liberty into
``views/``. ``signoff run --record`` (s16) then passed slack (36 of 36
items: no hold or setup miss in either mode at any corner), clocks (16 of
16: port skew within the limit at every corner for both clocks),
electrical, IR, power, equivalence, LVS, gate-level simulation, mutants
and every other check it reached, and failed two::

    FAIL  drc          3 of 5 items passed, 734 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (27.39, 96.45) in vsd; stock blocks have none
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (169.23, 51.43) in vsd, (170.38, 48.08) in vsd, (167.57, 81.24) in vsd; stock blocks have none
    FAIL  routing      5 of 12 items passed, 954 s
            fail rules/Corner_Spacing/M2: 7 ...
            fail rules/Corner_Spacing/M3: 31 ...
            fail rules/Corner_Spacing/M4: 1 ...
            fail rules/Lef58EolKeepOut/M4: 6 ...
            fail rules/Lef58EolKeepOut/M5: 3 ...

Each of the 50 routing violations has a net that eco-post routed on one
side (hold-cell nets such as ``eco_post_holdnet_109614844``, or the nets
whose loads the hold cells took) and a held net on the other. The wire
path iterator of the database, which made the held copies, returns
segments and vias but not the router's patches (RECT entries in the DEF):
on net ``_00003_`` it gave 12 shapes for 5 segments, 7 vias and 1 patch.
The routes of eco-post were therefore made blind to 110,335 small
rectangles. s16 was stopped before its last checks (faults, levels, goals
and record) and wrote no report; its log is the record above. The own
checks on r24 were stopped too, after scan shift, four-state simulation,
floorplan, gating (99.1%) and SLVT share (1.7%, none on the clock) had
passed. Commit 610d2b8 reads the patches from a DEF of the block
(``flow/def_patches.py``) and adds them to the held copies; r25 is the
same build with that change.

r25: the held copies with their patches
---------------------------------------

r25 is ``make final NUM_CORES=12`` at commit 610d2b8 on r24's build
folder: every stage up to eco-vt was current by its hash, so eco-post and
the final stage ran again from r24's eco-vt database. Each round now
wrote a DEF of the block and added its patches (110,002, 109,905 and
110,313) to the held copies. eco-post (34.5 min at 12 threads) made the
same edits as in r24::

    ECO-POST: clock pin clkbuf_0_out_clk_regs/A from out_clk_regs to delaynet_19_clk, 62.1 ps earlier, 189 sinks, 149 late port registers, 1.1 um
    ECO-POST: clock pin _64236_/CLK from clknet_1_0__leaf_clk to delaynet_109_clk, 87.5 ps earlier, 128 sinks, 128 late port registers, 24.7 um
    ECO-POST: clock pin clkbuf_0_clk_regs/A from clk_regs to delaynet_127_clk, 59.7 ps earlier, 111 sinks, 2 late port registers, 7.0 um
    ECO-POST: port register u_bitplane.row_held[46]$_DFFE_PP_/CLK at -46.0 ps is early, clock buffer on eco_post_clkdelaynet_014747
    ECO: routing 16 nets, 58599 routed nets held as fixed shapes (1448085 shapes)
    ECO: the router left 3 violations
    ECO-POST: round 1, before its edits: {setup slow} -57.5 {hold slow} -1.6 {setup fast} 215.3 {hold fast} -37.9 {hold endpoints} 141 slew 1
    ECO-POST: round 1, 203 threshold-voltage swaps: {setup slow} 9.7 {hold slow} -1.6 {setup fast} 228.8 {hold fast} -37.9 {hold endpoints} 142 slew 0
    ECO: routing 328 nets, 58450 routed nets held as fixed shapes (1446352 shapes)
    ECO: the router left 4 violations
    ECO-POST: round 2, 2 threshold-voltage swaps: {setup slow} 9.9 {hold slow} 3.2 {setup fast} 229.0 {hold fast} 1.9 {hold endpoints} 0 slew 0
    ECO: routing 6 nets, 58773 routed nets held as fixed shapes (1454996 shapes)
    ECO: the router left 0 violations
    ECO-POST: round 3: 0 threshold-voltage swaps, no edit left
    ECO-POST: setup slow                9.9
    ECO-POST: hold slow                 3.1
    ECO-POST: setup fast              229.0
    ECO-POST: hold fast                 2.2
    ECO-POST: port registers outside 5% of the period: 0
    ECO-POST: hold endpoints below 0 ps in either mode: 0

In all: three clock-pin moves, one clock buffer, five of the ECO's hold
cells given HB4xp67 for slew, 164 hold cells (34 HB1xp67, 21 HB2xp67,
68 HB3xp67, 41 HB4xp67), 205 same-footprint swaps and 350 nets routed in
three routes. The flow's port registers of ``clk`` end at -38.1 to
+31.1 ps of the mean at the slow corner.

The final stage gives a design area of 15,278 um2 (66%); the routed block
is shown in runs/img/r25_route.png. ``make view-files`` passed on r25's
final database (80 arcs a corner compared, none beyond tolerance; the
copy with ``out_data[0]`` 10% slower failed by 64.76 ps at SS; both SDCs
read back to sign-off's files at SS, TT and FF), and ``make views-copy``
put its LEF and Liberty into ``views/``, where they are committed.

s17
---

``signoff run --record`` (s17) from the checkout at commit 610d2b8 with
r25's views in place::

    PASS  slack        36 of 36 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 1073 s
    FAIL  drc          3 of 5 items passed, 783 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (27.39, 96.45) in vsd; stock blocks have none
            fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (169.23, 51.43) in vsd, (170.38, 48.08) in vsd, (168.76, 80.97) in vsd and 5 more; stock blocks have none
    FAIL  routing      5 of 11 items passed, 977 s
            fail rules/Corner_Spacing/M2: 11 ...
            fail rules/Corner_Spacing/M3: 48 ...
            fail rules/Corner_Spacing/M4: 1 ...
            fail rules/Corner_Spacing/M6: 1 ...
            fail rules/Lef58EolKeepOut/M5: 3 ...
            fail rules/Lef58SpacingEndOfLine/M5: 1 ...
    SIGNOFF FAIL vsd (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, levels, record

==========================  ========================  ========================
figure                      s15 (r23)                 s17 (r25)
==========================  ========================  ========================
setup, SS / TT / FF         +12.5 / +171.9 / +251.5   +9.9 / +153.3 / +229.0
hold, FF (func, shift)      -3.1, -5.9                +2.2, +2.2
hold, SS / TT               +17.8 / +10.2             +17.5 / +9.9
port skew of clk, SS/TT/FF  66.0 / 46.0 / 34.4        38.1 / 28.4 / 23.1
clock slew, TT              48.7                      47.5
worst slew, SS              0.3188 ns                 0.3116 ns
IR drop                     1.74%                     1.74%
power, full load, SS        77.33 mW                  77.32 mW
placed cells                59,121                    59,159
routing check, DRC          pass, pass                65 violations, 9 markers
==========================  ========================  ========================

Timing figures are in ps. Hold and port skew are closed at every corner in
both modes, and the bench, gate-level simulation, mutants (survivors 27
and 104) and the fault ``late_release`` pass as before. The patches did not
remove the routing violations: r25 has 65 where r24 had 50, in the same
rules and places (``_10393_`` and ``clknet_4_7_0__26570_`` at 38.724,
32.571 um in both). The router reported none of them, so it does not
check these rules between its new wires and the held copies, or the
copies differ from the wires otherwise than by the patches. This was not
worked further.

Own checks on r25, beside s17: scan shift through all 16 chains (1,033 to
1,035 flops, 3 lockup latches), four-state simulation, floorplan, gating
(99.1%) and SLVT share (1.7%, 1,005 cells, none on the clock) pass, and
the power ratios read::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2618.0     2880      17.9868       0.7388      21.5347      35.9813    100.0%
    positions      1375.0     1513       8.7808       0.8030       9.9734      35.8912    100.0%
    idle           2727.0     3000       2.2335       0.8683       1.7957       0.9023    100.0%
    idle / full_load at SS: 12.4% (target at most 15%, TT 8.3%): PASS
    positions / full_load at SS: 48.8% (target at most 35%, TT 46.3%): FAIL

The position-only ratio is 0.1 point above r23's 48.7% and 0.2 point above
the 48.6% listed before r23. Leakage at SS at full load is 0.74 mW against
r19's 0.68 mW; r25 adds eco-post's 205 SLVT swaps and 164 hold cells to the
ECO's cells. Which of them moved the ratio was not traced.

What is open
------------

* Routing and DRC on r25 (``signoff/pending``). The eco-post routes must
  meet the corner-spacing and end-of-line rules against their neighbours:
  either the neighbours are routed with them, or they are held by a means
  that the router checks these rules against. Neither was tried.
* The position-only power ratio (``signoff/pending``): 48.8% at SS on r25,
  above r23's 48.7%.
* eco-post's summary line "router violations left" counts the nets of the
  violations, not the violations.
