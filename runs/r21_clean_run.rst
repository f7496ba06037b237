r21: make signoff from a clean checkout on a new machine
========================================================

The machine that held r20 was replaced, and r20's build folder went with it
(runs/r20_clean_run.rst). r21 is the next clean build: a fresh clone of
commit 5fb2a9c with an empty build folder ran ``make signoff NUM_CORES=14
CORES=14 SIGNOFF_FLAGS=--record``. The design files are release 1.0's
(commit 9549114) and the flow files are r20's: no flow, constraint or RTL
file changed between commit 15d9fe7, where r20's ECO and final stages ran,
and commit 5fb2a9c. The new machine has 15 cores and 48 GB, so the run was
given 14 threads where r16 and r20 had 12.

Routing reproduces r16 at 14 threads
------------------------------------

Every stage through detailed routing gave r16's figures again (r16 from
runs/r16_release.rst, r21 from the stage logs in the build folder)::

    synthesized cells                     49,579                        (r16 and r21)
    hold repair after the tree            1,313 endpoints short of hold (r16 and r21)
    Hold mending: 35 delay cells, worst hold 0.11976530925999732 ps       (r16 and r21)
    global route                          0 overflow, 645,799 um, M2 at 44.05%
    detailed route violations             29,536  5,176  3,813  148  3  1  0
    Total wire length = 522358 um.
    Total number of vias = 747766.

So the result of this flow does not depend on the thread count between 12
and 14, and r21's routed block is r16's and r20's. Stage times on this
machine at 14 threads (elapsed, from each stage log):

====================  ============  ==============
stage                 elapsed       peak memory
====================  ============  ==============
synthesis             2 min 17 s    0.8 GB
floorplan             3 min 15 s    1.1 GB
global placement      6 min 14 s    1.6 GB
detailed placement    5 min 20 s    1.2 GB
clock tree            16 min 27 s   2.3 GB
global route          19 min 17 s   2.8 GB
detailed route        2 h 37 min    27.3 GB
====================  ============  ==============

The whole ``make route`` part took from 00:57 to 04:28 UTC, 3 h 31 min,
against 188.5 min for r20's at 12 threads on the old machine; detailed
routing alone took 2 h 37 min against 2 h 20 min. Its load average over
the route stayed near 10, since the router's later iterations keep fewer
than 14 threads busy.

Stopped in the ECO stage
------------------------

The ECO stage routes every signal net again from its guide, and took
156.5 min in r20. With the views, sign-off and own checks after it, the
whole ``make signoff`` on this machine needs about 8 h, which is longer
than the working time left after routing. ``make signoff`` was therefore
stopped at the start of the ECO stage, after the route stage had written
its stamp. ``make eco NUM_CORES=14`` was then started on its own, to see
whether the stage's repair before its routing round repeats r20's. It
does in every figure that r20's record keeps (runs/r20_clean_run.rst): 10
clock pins moved, 5 clock slew fixes (3 drivers to BUFx12 and 2 new clock
buffers), 8 slew splits on the same nets with the same pins, slews and
buffer places, and 32 shift-mode hold cells, after the same 856 SLVT swaps
as r16. From the stage's log::

    ECO: setup round 0, 878 cells on paths within 8.0 ps, 856 to SLVT
    ECO: after the swaps: {setup slow} 12.9 {hold slow} 21.1 {setup fast} 237.0 {hold fast} -8.3 {setup endpoints} 0 {hold endpoints} 10 slew 6 capacitance 0 fanout 0
    ECO: clock clk after 10 moves and 3 buffers removed: mean 534.2 ps, port registers -32.1 to +35.9 ps
    ECO: slew on net9067, 5 pins up to 375.1 ps: eco_slew_014639 at (113.9, 27.8) um drives 14 of its 14 loads on eco_slewnet_014638
    ECO: slew on net8561, 3 pins up to 339.2 ps: eco_slew_114640 at (126.1, 20.2) um drives 6 of its 11 loads on eco_slewnet_114639
    ECO: slew on net7060, 6 pins up to 302.9 ps: eco_slew_214641 at (120.7, 39.9) um drives 6 of its 6 loads on eco_slewnet_214640
    ECO: 56262 wires destroyed, every signal net is routed again from its guide

The routing round began 30 minutes into the stage. It was stopped two
minutes later, since it could not have finished in the time left for runs,
and the ECO stage left no stamp.
The stages through routing are kept in the build folder by their hashes,
so ``make signoff`` in a checkout of the same flow goes on from the ECO
stage (about 4 h at 14 threads on this machine, with the own checks
running beside the views and sign-off).

No figure of the ECO stage's routing round, the final database, the
views, sign-off or the own checks comes from r21.
