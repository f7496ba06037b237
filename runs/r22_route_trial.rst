r22: can one router iteration stand in for the first detailed route?
=====================================================================

The ECO stage routes every signal net again from its guide, so the first
detailed route serves it only as wires to extract. r22 asked whether the
router's iteration 0 alone gives wires close enough for the ECO's
decisions, which would save about 1 h 55 min of a clean ``make signoff``
on the 15-core machine.

Run: a copy of r21's build folder through global routing, and ORFS's
``do-5_2_route`` at 14 threads with ``DETAILED_ROUTE_END_ITERATION=0``.
The variable counts inclusively: a first try with 1 ran iterations 0 and 1,
and was stopped. With 0 the router stopped after iteration 0 with r21's
29,536 violations and 524,145 um of wire (522,358 um after the full route),
in 35 min 36 s and 24.2 GB. Both databases were then extracted as the ECO
stage does (``flow/eco_extract.tcl``) and timed at both corners with the
flow's functional constraints, before any ECO edit, by ``scripts/extract_figures.tcl``,
which repeats the first part of ``flow/eco.tcl`` and lists every net
with an input pin within 10% of the slew limit (the ECO's split rule)::

    figure                      full route (r21)   iteration 0 only
    setup, SS, ps               -63.4              -54.1
    hold, SS, ps                 21.1               20.2
    setup, FF, ps               236.3              228.6
    hold, FF, ps                -11.8              -12.7
    setup endpoints               114                104
    hold endpoints                 16                 27
    pins over the slew limit       12                 10
    nets near the slew limit       15                 11

The full route's figures equal the "before" column of r20's ECO report, so
the script reads the database as the stage does. The two worst slew nets
agree within 1 to 9 ps (net9067 384.8 and 385.8 ps, net8561 346.6 and
338.1 ps), but net7060 (302.3 ps) and net7627 (298.0 ps), which the ECO
split in r20, are not near the limit on the iteration-0 wires, and worst
setup at SS reads 9.3 ps better there. The ECO works to margins of 2 to
8 ps, so on these wires it would take other decisions than on the routed
block's.

Decision: the first detailed route stays as it is. A shorter first route
would need the ECO's margins widened by about 10 ps, which has not been
tried.
