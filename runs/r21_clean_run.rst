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

Stopped before the ECO stage
----------------------------

The ECO stage routes every signal net again from its guide, and took
156.5 min in r20. With the views, sign-off and own checks after it, the
whole ``make signoff`` on this machine needs about 8 h, which is
longer than the working time left after routing. ``make signoff`` was
therefore stopped at the start of the ECO stage, after the route stage had
written its stamp. The stages through routing are kept in the build folder
by their hashes, so ``make signoff`` in a checkout of the same flow goes on
from the ECO stage (about 4 h 30 min at 14 threads on this machine).

No figure of the ECO stage, the final database, the views, sign-off or the
own checks comes from r21.
