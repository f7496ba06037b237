Runs
====

One row for each flow run that decided something. Slack is at the slow
corner (SS) unless the record says otherwise, and area is the ORFS design
area (cells and macros) with its utilization of the core. Each run's record
holds the report lines behind its row.

.. csv-table::
   :header: run, netlist, stage reached, "WNS, ps", "TNS, ps", "hold WNS, ps", overflow, DRC count, "area, um2", record

   r01, "bank 8, before the one-hot selects", detailed placement, +38.8, 0, not timed, not run, not run, "14,447 (59%)", r01_trial_netlist.rst
   r02, "bank 8, one-hot selects", detailed placement, +77.5, 0, "+8.8, ideal clocks", "0, estimate", not run, "13,546 (60%)", r02_placement.rst
   r03, "bank 8, chains stitched", detailed placement, +21.1, 0, "+11.2, ideal clocks", not run, not run, "13,549 (60%)", r03_scan_chains.rst
   r04, "bank 8, chains stitched", "clock tree, stopped in hold repair", "+0.6 after repair", 0, "-258.9 before repair", not run, not run, no database, r04_first_clock_tree.rst
   r05, "bank 8, chains stitched", "clock tree, stopped in hold repair", "+0.3 after repair", 0, "-75.8 before repair", not run, not run, no database, r05_hold_buffers.rst
   r06, "bank 8, chains stitched", global route, +0.06, 0, "+10.0, margin met", 0, not run, "15,626 (68%)", r06_tree_and_global_route.rst
   r07, "bank 8, chains stitched", detailed route, not timed, not timed, not timed, 0, "0 (router)", "15,626 (68%)", r07_detailed_route.rst
   r08, "bank 8, frozen RTL", "GDS, whole sign-off", "+15.3, extracted", 0, "+3.9 at FF, extracted", 0, "0 (router), 36 M7.W.2 (deck, sampled)", "15,518 (67.5%)", r08_first_full_pass.rst
   r09, "bank 8, frozen RTL", "GDS, whole sign-off", "+9.3, extracted", 0, "+2.7 at FF, extracted", 0, "0 (router), 0 (deck, sampled)", "15,600 (67.9%)", r09_fixes_of_s03.rst
   r10, "bank 8, frozen RTL, fanout bound", "GDS, ECO, whole sign-off (s05, s07)", "+15.7, extracted", 0, "-2.2 at FF, extracted", 0, "0 (router), 0 (deck, sampled)", "15,076 (66%) at global route", r10_fanout_bound.rst
   r11, "gated RTL (dcb294c)", clock tree, -526.3 (mending fault), -11458.9, +0.2, not run, not run, "15,438 (67%)", r11_gated_tree.rst
   r12, "gated RTL", "clock tree, stopped in hold mending", not timed, not timed, not timed, not run, not run, no database, r13_tree_buffers.rst
   r13, "gated RTL", clock tree, -92.7, -6082.5, -272.0, not run, not run, not recorded, r13_tree_buffers.rst
   r14, "gated RTL, cfg_clk aligned", clock tree, "-78.1 (scan_in into the register port), -35.2 on clk", -1200.5, -30.4, not run, not run, "15,348 (67%)", r13_tree_buffers.rst
   r15, "gated RTL, per-vertex path (branch pos3)", clock tree, "-71.9 (scan_in into the register port), -40.2 on clk", -1068.5, -61.4, not run, not run, "15,252 (66%)", r15_vertex_path.rst
   r16, "gated RTL, release 1.0", "GDS, ECO, whole sign-off (s08, s10)", "+12.9, extracted", 0, "-8.3 at FF (shift mode), extracted", 0, "0 (router), 0 (deck)", "15,242 (66%) at global route", r16_release.rst
   r17, "gated RTL, release 1.0, ECO with port register moves", "ECO routing round, stopped in its third attempt", "+6.8, estimated after repair", 0, "+3.0, estimated after repair", not run, "10,069 (router, iteration 1)", not recorded, r17_eco_routing.rst
   r18, "gated RTL, release 1.0, ECO without port register moves", "ECO routing round, stopped in its second attempt", "+12.9 before repair", 0, "+3.0, estimated after repair", not run, "3,761 at 80% of iteration 0 (router)", not recorded, r17_eco_routing.rst
   r19, "gated RTL, release 1.0, ECO with port register moves and every net routed again", "GDS, ECO and eco-vt stages, whole sign-off (s11, s12)", "+8.7, extracted", 0, "+0.3 at FF after eco-vt, extracted (s12)", 0, "0 (router), 0 (deck, sampled)", "15,271 (66%) after the ECO", r19_full_reroute.rst
   r20, "gated RTL, release 1.0, clean checkout, ECO with the slew split", "GDS, views, four sign-off checks (s13); database lost with the machine", "+8.5, extracted (s13)", 0, "+0.8, extracted (s13)", 0, "0 (router)", not recorded, r20_clean_run.rst
   r21, "gated RTL, release 1.0, clean checkout on a new machine", "detailed route (reproduces r16); ECO repair as r20, stopped in its routing round", not timed, not timed, not timed, 0, "0 (router)", not recorded, r21_clean_run.rst
   r22, "gated RTL, release 1.0 (r21's global route)", "router iteration 0 only, extracted and timed, no ECO", "-54.1 (iteration-0 wires; -63.4 on r21's)", not recorded, "-12.7 at FF (iteration-0 wires)", 0, "29,536 (router, iteration 0)", not recorded, r22_route_trial.rst
   r23, "gated RTL, block-buffer release (f53727f), clean checkout", "GDS, ECO and eco-vt stages, views, whole sign-off (s14, s15)", "+12.5, extracted", 0, "-5.9 at FF (shift mode), extracted", 0, "0 (router), 0 (deck, sampled)", "15,241 (66%) at global route", r23_buffer_release.rst
   r24, "gated RTL, block-buffer release, r23's route", "ECO, eco-vt and new eco-post stages, GDS, views, sign-off s16 stopped before its last checks", "+10.0, extracted (flow)", 0, "+2.2 at FF, extracted (flow)", 0, "50 (sign-off routing check, eco-post routes against held nets without their patches)", "15,278 (66%) after eco-post", r24_post_route_eco.rst
   r25, "gated RTL, block-buffer release, r24's eco-vt database", "eco-post with the held nets' patches, GDS, views, whole sign-off (s17)", "+9.9, extracted", 0, "+2.2 at FF, extracted", 0, "0 (router), 65 (sign-off routing check), 9 (deck, sampled)", "15,278 (66%) after eco-post", r24_post_route_eco.rst
   r26, "gated RTL, block-buffer release, r24's eco-vt database", "eco-post with checked routes and leakage recovery, GDS, views, whole sign-off (s18)", "+10.1, extracted", 0, "+2.0, extracted", 0, "0 left by the router's check after each route (it dropped bus-bit nets), 1 (sign-off routing check), 0 (deck, sampled)", "15,277 (66%) after eco-post", r26_checked_routes.rst
   r27, "gated RTL, block-buffer release, r26's eco-post database", "new eco-check stage, GDS, views, whole sign-off (s19)", "+10.1, extracted", 0, "+2.0 at FF, extracted", 0, "0 (router and its check), 0 (sign-off routing check), 0 (deck, sampled)", "15,277 (66%) after eco-check", r26_checked_routes.rst

Checks of the sign-off command and the project's own scripts on a database
short of sign-off are recorded apart: s01_checks_after_tree.rst (r06),
s02_checks_routed.rst (r07), s03_signoff_r08.rst, the first whole
``make signoff`` from a clean checkout (r08), s04_signoff_r09.rst, s05_signoff_r10.rst and s06_signoff_r10_eco.rst (s06 and s07, after the ECO stage).
The release run's sign-off (s08 to s10) is part of r16_release.rst. r17 and r18,
the ECO stage's routing rounds on r16's database, share r17_eco_routing.rst.
r19, the round that routed every net again from its guide, holds its own
sign-off runs s11 and s12 in r19_full_reroute.rst. r20 is the build of the
current flow from a clean checkout, in r20_clean_run.rst, with its partial
sign-off s13. r21 is the same build on a new machine, in r21_clean_run.rst.
r22, a route of one router iteration for the ECO's extraction, is in
r22_route_trial.rst. r23, the layout of the RTL with the earlier
block-buffer release, holds its sign-off runs s14 and s15 in
r23_buffer_release.rst. r24, the ECO stages again on r23's route with the
new eco-post stage, and r25, the same with the held nets' patches, share
r24_post_route_eco.rst with their sign-off runs s16 and s17. r26, eco-post
with each route checked by the router's own check, and r27, the same
database after the new eco-check stage, share r26_checked_routes.rst with
their sign-off runs s18 and s19.
The power estimate on the placed design is p01_placed_power.rst.
