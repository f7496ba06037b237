s02: sign-off checks on the routed database
===========================================

The r07 database (6_final.odb with the flow's extraction, commit 35e283b)
was given the timing checks and the layout checks that need no GDS
(``--only timing`` and ``--only routing,grid,macros,placement``). The final
report had stopped before the GDS (r07), so drc, lvs, power, ir and the
function checks on this database were not run.

================  ======  ============================================================
check             result  figure or cause
================  ======  ============================================================
corners           pass    11 of 11
parasitics        pass    every loaded net annotated from the extracted layout
sdc               pass    21 of 21
constrained       pass    19 of 19
exceptions        pass    3 of 3
slack             fail    setup +1.57 ps over every mode and corner; functional hold
                          met; shift-mode hold -187 ps at SS on 115 endpoints
clocks            fail    clock-pin slew 107.7 ps at TT against 60 ps on 59 pins
electrical        fail    10 pins over the 0.32 ns slew limit, worst 0.3275 ns
placement         pass    4 of 4
grid              fail    u_hist_b's VDD is cut off (45 pins and shapes)
macros            fail    the same pin does not reach the VDD grid
routing           fail    one VDD to VSS short on M8 at (9.56, 3.51) um
================  ======  ============================================================

The report lines::

    figures: period_ns=0.909 setup_slack_ns=0.00157 hold_slack_ns=-0.18742
    fail hold/shift/SS: -0.18742 ns (at least 0), u_regs.req_q$_SDFF_PN0_/QN to
         u_regs.u_req_sync.stage[0][0]$_DFF_P_/D; 115 of 33974 endpoints miss, by 6.61 ns in all
    fail slew/func/TT: 107.71 ps (at most 60), u_bitplane.row_select[31]$_SDFFE_PP0P_/CLK; 59 of 16433 pins over
    fail shorts: 1 shorts: VDD to VSS on M8 at 9.560 3.510 um

The block meets 1.1 GHz at SS after routing, with 1.6 ps to spare, and its
functional hold holds at every corner. The shift-mode hold misses most
likely come from paths that the flow never repaired in that mode (this was
reasoned from the constraints, not traced path by path): the flow repairs hold
with the functional constraints, where the two clocks are asynchronous and
their crossings carry no hold check, while in shift mode both clocks run
at 100 MHz from one edge and the request synchronizer's first stage is a
hold endpoint. The flow's repair needs the shift constraints too. The clock
slew misses were not traced further than the report's worst pin. The grid
faults are the macro-grid fault
of r07 and a short at the west end of an M8 strap.
