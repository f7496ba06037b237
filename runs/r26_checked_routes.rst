r26: eco-post routes checked by the router's own check, and leakage recovery
==========================================================================

r25 (runs/r24_post_route_eco.rst) met hold and the port skew of ``clk`` at
every corner in sign-off (s17), but failed two checks that r23 had passed:
sign-off's routing check (65 corner-spacing and end-of-line violations) and
DRC (9 corner-to-corner markers on M2 and M3), all around nets that the
eco-post stage had routed. Its position-only power ratio read 48.8% at SS in
the own check, above the 48.6% of r19. r26 runs the eco-post and final stages
again on r24's eco-vt database (the ECO and eco-vt stages of commit 676443a
on r23's route, as in r25), with the mend below, at commit 6facfb8.

Cause of the violations
-----------------------

eco-post routes only the nets that a round touched. Every other routed
signal net is held for the time of the route as a special net whose wire is
copied into special wires, patches included (``flow/eco_route_nets.tcl``).
Probe sessions on r25's eco-post database, which are not part of the
repository, showed what the router sees:

* ``drt::check_drc`` on a box of 17 by 19 um around the input FIFO's hold
  cells (x 25 to 42 um, y 82 to 101 um) with every net as routed gave 47
  markers, among them the 7 corner-spacing markers between an eco-post hold
  net and a held net that sign-off lists there. With every net but those
  hold nets held as special copies, as during eco-post's route, the same
  check gave 5 markers, and none of the 7.
* So the router's checks do not judge corner spacing (and the end-of-line
  rules of M5) between its wires and the special copies as they judge them
  between two wires, and it cannot avoid what it does not see.
* Routing both nets of each of sign-off's violations again on r25 (93 nets,
  every other net held) gave 45 new markers with other held nets: the
  blindness is the same for any net routed this way.
* A second route in the same session, with the guides of the first, left 37
  shorts with pins of held nets and 171 unresolved regions, so every route
  needs a session of its own. Holding the other nets as ordinary routed nets
  without guides made the router work over the whole die and stop on
  DRT-1231 (a pin without access point) on an untouched net after 8 minutes.
* The router's check over the whole die at once went past 43 GB and was
  stopped; a box of 25 by 25 um needs about 3 GB and 6 to 10 s.

Mend
----

``eco_route_nets`` now routes in passes, each in an OpenROAD session of its
own (``flow/eco_route_pass.tcl``). After each route, with every net
restored, the router's own check runs on the 25 um tiles that the routed
wires cross, each widened by 1 um (``flow/eco_route_check.tcl``, a session
of its own). A marker between a routed net and a held net that the router
did not report becomes a keep-out box on its layer: the gap between the two
shapes, widened by 20 nm on every side so that it covers both corners of
the held line end. The next pass routes the routed net alone again, with
every keep-out of the round in place and every other net held. A marker
between two routed nets, or a violation that the router reported, has both
nets routed again. After six passes what is left goes to the next round,
which routes both sides with new guides; the router stops after 10
iterations, since the passes route what it leaves. The eco-post stage ends
only when a round finds nothing to edit or to route again (up to ten).

Two tries of the mend were stopped in round 0, and their databases were not
kept. At commit 57276e4 the keep-out box covered only the gap, widened by
one database unit: the clock net ``clknet_4_7_0__26570_`` moved one track and
met the other corner of the same held line end (``_24596_`` at x 40.770 and
then 40.806 um), and a violation that the router reported against a held net
stood through three passes while only the routed side was routed again. At
commit dcdf446 both nets of a reported violation were routed again, but a
short that the router had reported also became a keep-out box, which then
blocked the routed net (``out_clk_regs`` on M6). Commit 6facfb8 widened the
box by 20 nm and keeps reported violations out of the keep-outs.

Leakage recovery
----------------

Leakage counts in every workload alike, so less of it lowers the
position-only ratio. On r25's final database at SS, the LVT registers gave
0.33 mW of the standard cells' 0.72 mW of leakage (``report_power`` per
cell, no activity, probe). A probe that moved every LVT cell off the clock
network with 60 ps of setup at every pin to RVT and undid the swaps on paths
within 10 ps kept 15,915 cells on RVT and, with r25's activity files, gave
8.39 mW against 17.55 mW at SS, 47.8%. ``flow/eco_recover.tcl`` does the same
in eco-post's first round, on extracted wires, before the other swaps: a
swapped cell goes back when a path through it falls within 10 ps of setup
(2 ps above the SLVT swaps' 8 ps margin) or its own hold check within 2 ps.
Clock gates, latches and drivers of clock nets keep their type.

eco-post on r26
---------------

``make final NUM_CORES=12`` at commit 6facfb8 ran eco-post in 64.9 min::

    ECO-POST: round 0, before its edits: {setup slow} 9.8 {hold slow} -0.5 {setup fast} 227.5 {hold fast} -10.7 {hold endpoints} 53 slew 1
    ECO-POST: leakage recovery, 24740 LVT cells off the clock network, 22845 with 60.0 ps of setup at every pin to RVT
    ECO-POST: leakage recovery, 16617 cells on RVT, 6228 of the swaps undone
    ECO-POST: round 0, after leakage recovery: {setup slow} 10.0 {hold slow} -1.2 {setup fast} 228.1 {hold fast} -4.6 {hold endpoints} 9 slew 34
    ECO-POST: round 0, 16635 threshold-voltage swaps: {setup slow} 10.0 {hold slow} -1.2 {setup fast} 228.1 {hold fast} -4.6 {hold endpoints} 9 slew 1
    ECO-POST: round 1, before its edits: {setup slow} -57.3 {hold slow} -2.4 {setup fast} 215.5 {hold fast} -37.7 {hold endpoints} 142 slew 0
    ECO-POST: round 1, 438 threshold-voltage swaps: {setup slow} 8.6 {hold slow} -2.4 {setup fast} 239.2 {hold fast} -37.7 {hold endpoints} 142 slew 0
    ECO-POST: round 2, before its edits: {setup slow} 0.9 {hold slow} 2.6 {setup fast} 239.3 {hold fast} 2.0 {hold endpoints} 0 slew 0
    ECO-POST: round 0: 16635 threshold-voltage swaps, port_skew+slew, 18 nets routed, 0 nets to route again
    ECO-POST: round 1: 438 threshold-voltage swaps, hold, 293 nets routed, 0 nets to route again
    ECO-POST: round 2: 5 threshold-voltage swaps, hold, 2 nets routed, 0 nets to route again
    ECO-POST: round 3: 0 threshold-voltage swaps, no edit left
    ECO-POST: port registers outside 5% of the period: 0
    ECO-POST: hold endpoints below 0 ps in either mode: 0
    ECO-POST: nets to route again after the last round (router violations and check markers): 0

The leakage recovery's slower cells took 34 pins over the slew limit,
whose drivers the swaps of the same round moved to SLVT (18 cells). Round
0 made the same three clock-pin moves and the clock buffer as r25; they
cost setup at SS (-57.3 ps), which round 1's 438 SLVT swaps brought back,
and hold at FF (-37.7 ps), which its 149 hold cells mended; round 2 added
one more, at a macro pin that a setup swap had left at -2.6 ps. Round 0
also gave three hold cells of the ECO within 2% of the slew limit their
HB4xp67 twin. The passes of each round::

    round  pass  nets routed  router violations (nets)  markers  keep-out boxes
    0      0     14           5                         7        6
    0      1     9            2                         4        10
    0      2     5            0                         2        12
    0      3     2            0                         2        14
    0      4     2            0                         0        14
    1      0     293          0                         29       28
    1      1     27           0                         5        32
    1      2     5            0                         1        33
    1      3     1            0                         0        33
    2      0     2            0                         3        3
    2      1     1            0                         0        3

Every round ended with no marker of the router's check between a routed
net and another net, and no violation of the router.

Sign-off s18
------------

``signoff run signoff/vsd.toml -j 12 --record`` on r26 (checkout 6facfb8,
r26's views) gave SIGNOFF FAIL with 28 checks passed. DRC found nothing:
it failed only because the pending row for M2 and M3 corner spacing then
had nothing under it. The routing check found one violation where r25 had
65::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net8083 and u_in_fifo.port_data[36] at 29.763 88.445 um

Slack, clocks, electrical, IR and power passed: setup +10.1 ps and hold
+2.0 ps at the worst corner, 76.95 mW.

``u_in_fifo.port_data[36]`` was routed in round 1, pass 0, where a hold cell
took one of its loads; ``net8083`` was held throughout. The check of that
pass had found the marker but dropped it: the router's report names the net
``u_in_fifo.port_data\[36\]`` and a list parse unescapes it, while the
database's name keeps the escapes, so the routed net was not recognised and
the marker counted as one between two held nets. Every marker with a bus
bit on the routed side was lost in the same way, in every pass. Commit
c97bde2 matches the names through the database
(``eco_find_net`` in ``flow/eco_route_nets.tcl``).

r27: eco-check
--------------

A new stage, ``make eco-check`` (``flow/eco_check.tcl``, flow variant
``eco_check``, where the final stage now runs), reads eco-post's last
database, runs the router's own check on the tiles of every net that
eco-post routed (312 nets, from the task files of its 11 route passes),
and routes both nets of each marker in passes as eco-post does. It ran at
commit c97bde2 with ``make -o eco-post final NUM_CORES=12`` (eco-post's
inputs had changed with that commit, and r26's eco-post database, of commit
6facfb8, was kept)::

    ECO-CHECK: Corner Spacing on M3 at 29.7540 88.4450 29.7720 88.4450 between net8083 and u_in_fifo.port_data\[36\]
    ECO: pass 0 routed 2 nets; 0 nets in the router's violations, 0 markers of its check, 0 nets to route again, 0 keep-out boxes
    ECO-CHECK: markers of the router's check around them: 1
    ECO-CHECK: nets routed again: 2
    ECO-CHECK: nets left with markers or router violations after the last pass: 0
    ECO-CHECK: 3.7 min at 12 threads

A first run of the stage at commit 7c55041, before the name fix, found no
marker; it was stopped in the final stage.

Sign-off s19
------------

The final stage ran after eco-check in the same command; ``make
view-files VIEW_THREADS=4`` and ``make views-copy`` then built and copied
r27's views (PASS: 80 arcs a corner, none beyond tolerance; the copy with
``out_data[0]`` 10% slower failed by 64.8 ps). ``signoff run
signoff/vsd.toml -j 12 --record`` on checkout c97bde2 with r27's views and
the routing and DRC rows taken out of ``signoff/pending``::

    PASS  drc          3 of 3 items passed, 647 s
    PASS  routing      6 of 6 items passed, 660 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  clocks       16 of 16 items passed, 961 s
    SIGNOFF PASS vsd: 30 passed; not applicable: frozen, antenna, levels, record

==========================  ========================  ========================
figure                      s17 (r25)                 s19 (r27)
==========================  ========================  ========================
setup, SS / TT / FF         +9.9 / +153.3 / +229.0    +10.1 / +164.5 / +239.4
hold, FF (func, shift)      +2.2, +2.2                +2.0, +2.0
hold, SS / TT               +17.5 / +9.9              +21.9 / +11.4
port skew of clk, SS/TT/FF  38.1 / 28.4 / 23.1        38.0 / 28.3 / 23.0
clock slew, TT              47.5                      47.5
worst slew, SS              0.3116 ns                 0.3132 ns
IR drop                     1.74%                     1.74% (10.95 mV)
power (sign-off's own)      77.32 mW                  76.95 mW
placed cells                59,159                    59,145
routing violations          65                        0
DRC markers (deck)          9                         0
==========================  ========================  ========================

Times in ps unless given. The s18 figures on r26 are the same as s19's for
slack, clocks, IR and power to the digits shown, but for setup at TT
(+164.7 ps on r26); eco-check's two routed nets moved nothing else there.

Own checks
----------

``make -o eco-post own-checks NUM_CORES=12`` on r27 (the ``-o`` keeps make
from running eco-post again, whose inputs changed with commit c97bde2)::

    scan_shift: PASS (16 chains of 1,033 to 1,035, 3 lockup latches)
    sim_4state: PASS
    check_floorplan: 0 failed
    gated share: 99.1% (target at least 90%)
    SLVT cells: 1263, share 2.1% (target at most 32%)
    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2618.0     2880      17.5461       0.4802      21.3520      35.9813    100.0%
    positions      1375.0     1513       8.3935       0.5267       9.8555      35.8912    100.0%
    idle           2727.0     3000       1.9421       0.5786       1.7651       0.9023    100.0%
    idle / full_load at SS: 11.1% (target at most 15%, TT 8.3%): PASS
    positions / full_load at SS: 47.8% (target at most 35%, TT 46.2%): FAIL

Against r25 the cells' leakage at SS fell from 0.74 to 0.48 mW at full load
and from 0.80 to 0.53 mW on the position stream, and the position-only
ratio from 48.8% to 47.8%, below the 48.6% of r19; the specification's 35%
is still missed and stays in ``signoff/pending``. The own-check target's
last step, the clock report, starts a sub-make without ``-o``, which began
eco-post again; that was stopped, and ``make -o eco-post clock-report`` ran
on its own (build/checks/clock_report_SS.rpt and clock_report_FF.rpt).

Open
----

* The position-only power ratio (47.8% against 35%).
* eco-post's route checks on r26 ran with the name mismatch that commit
  c97bde2 mends; r27 relies on eco-check's check of every net that eco-post
  routed, which found one marker. ``make final`` at the current commit runs
  eco-post again with the mend, and that layout has not been built.
* The keep-out boxes cost the routed nets some freedom near held line ends;
  their effect on wire length and timing was not measured apart from the
  stage's own figures.
