r20: the flow from a clean checkout, with the ECO's slew split
==============================================================

r20 is the build of the current flow from a clean checkout. A fresh clone of
commit 4b77015 with an empty build folder ran ``make route NUM_CORES=12
CORES=12``, so synthesis, floorplan, placement, the clock tree, global and
detailed routing were all built there at 12 threads. The same checkout was
then brought to commit 15d9fe7, whose only flow changes are in the ECO stage
(commit b27e371), and ran ``make final NUM_CORES=12 CORES=12``. Every stage
through routing was reused by its hash, and the ECO, eco-vt and final stages
ran from there.

Routing reproduces r16
----------------------

The design files are release 1.0's (commit 9549114), and the flow files up to
routing have not changed since r16. At the same thread count the build gave
r16's routed block again, iteration for iteration::

    detailed route violations   29,536  5,176  3,813  148  3  1  0     (r16 and r20)
    Total wire length = 522358 um.
    Total number of vias = 747766.

``make route`` took 188.5 min, of which detailed routing took 2 h 20 min 38 s
at a peak of 26.4 GB.

The ECO's slew split
--------------------

The six slew misses of s10 to s12 sat on two nets that placement repair had
buffered (net8561 and net9067, 11 and 14 loads). On r16's extracted wires
their far loads saw 339 and 375 ps at SS against the limit of 320 ps, and a
larger driver could not mend them (runs/r19_full_reroute.rst).
flow/eco_slew.tcl now runs in the ECO after the clock edits and ahead of
``repair_design``. Each net with an input pin within 10% of the limit on the
extracted wires gets a BUFx6f at the midpoint between its driver and those
pins, and the loads beyond the midpoint move to it::

    ECO: slew on net9067, 5 pins up to 375.1 ps: eco_slew_014639 at (113.9, 27.8) um drives 14 of its 14 loads on eco_slewnet_014638
    ECO: slew on net8561, 3 pins up to 339.2 ps: eco_slew_114640 at (126.1, 20.2) um drives 6 of its 11 loads on eco_slewnet_114639
    ECO: slew on net7060, 6 pins up to 302.9 ps: eco_slew_214641 at (120.7, 39.9) um drives 6 of its 6 loads on eco_slewnet_214640

and five more nets between 293 and 302 ps. Before the run we judged the
split in a session on r16's database, with the placement estimate of the
wires before and after it (worst load slew at SS, ps)::

    net       extracted   estimate before   estimate after (driver net, buffer net)
    net9067   375.1       131.4             25.4, 85.7
    net8561   339.2       144.8             76.0, 76.9

The extracted wires of these nets were 2.3 to 3.0 times worse than the
estimate, so the split was expected to leave them under 250 ps.

The ECO's threshold-voltage swaps now follow the SLVT rule of eco-vt
(``slvt_allowed`` in flow/eco_swaps.tcl): no clock gate, clock-net driver or
register that no clock gate stops goes to SLVT.

ECO stage
---------

The stage's report (flow timing on OpenRCX's extraction of the new wires)::

    ECO: clock pins moved 10, clock slew fixes 5, slew splits 8, shift-mode hold cells 32
    ECO: cells added 413, resized 6, moved 0, removed 3, neighbours 876
    ECO: swaps 870 before the routing round, 64 on its wires
    ECO: figure                 before   repaired     routed    swapped
    ECO: setup slow              -63.4        6.8      -15.7        8.4
    ECO: hold slow                21.1       21.1       16.3       16.3
    ECO: setup fast              236.3      248.0      247.3      247.3
    ECO: hold fast               -11.8        0.6       -0.8       -0.8
    ECO: setup endpoints           114          0          6          0
    ECO: hold endpoints             16          0          2          2
    ECO: slew                       12          0          0          0
    ECO: 156.5 min at 12 threads, peak memory 27.4 GB

The detailed route of every net from its guide went 29,517, 5,359, 3,835,
135, 9, 13, 3 and 0 violations in 2 h 19 min 44 s, with 527,010 um of wire
and 752,372 vias. On the flow's extraction no pin is over the slew limit
after the routing round (r19: six), and hold at FF misses by 0.8 ps on two
endpoints, which eco-vt is there to mend.

eco-vt
------

With the SLVT rule now in the ECO's own swaps, eco-vt found nothing to take
off SLVT, and three RVT twins mended the two hold misses::

    ECO-VT: swaps: 0 off SLVT by rule, 0 to SLVT for setup, 3 launching registers or their clock buffers to RVT for hold
    ECO-VT: figure               before      after
    ECO-VT: setup                   7.5        8.5
    ECO-VT: hold                   -0.8        1.2
    ECO-VT: hold endpoints            2          0

Views and a partial sign-off
----------------------------

``make final`` then ran the fill, final report and GDS, and ``make views``
ran on r20's final database. The views check set the arcs of 476 ports
from flat timing at each corner, found the nominal checks equal to 0.00 ps
and the latest clock-to-output arcs 0.10 to 1.70 ps early at SS, compared
80 arcs a corner with none beyond the tolerance of 1 ps, and failed the
copy whose ``out_data[0]`` arc was made 10% slower by 67.9 ps at SS, as it
must. Those LEF and Liberty files are the ones in ``views/`` (commit
b63ca64), and the OCV ranges of doc/integration.rst come from the same run.

A sign-off run of four checks alone (s13:
``signoff run --only lock,slack,clocks,electrical``) then read r20's final
database:

=========== ======= =====================================================
check       verdict figures
=========== ======= =====================================================
lock        PASS    the locked limits equal ``signoff/vsd.limits.toml``
slack       PASS    36 of 36 items; worst setup slack of the items
                    +8.5 ps (0.008489 ns), worst hold slack +0.8 ps
                    (0.000827 ns)
clocks      PASS    16 of 16 items
electrical  FAIL    only on the pending row of the six slews, which no
                    longer failed: no pin was over the slew limit
=========== ======= =====================================================

The slew row was therefore taken out of ``signoff/pending`` (commit
4fcf436). The layout picture runs/img/r20_route.png was drawn by
``scripts/layout_image.py`` from r20's ``6_final.def``.

Not run, and lost
-----------------

The whole sign-off (``make signoff NUM_CORES=12 CORES=12
SIGNOFF_FLAGS=--record`` in the same checkout) had started when the
machine was replaced. The run ended, and r20's build folder, with its
databases, went with the machine. The whole sign-off and the own checks
never ran on r20, so no power, IR, port-skew or clock-slew figure of r20
exists. The clean build that followed is r21 (runs/r21_clean_run.rst).
