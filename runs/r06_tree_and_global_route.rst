r06: clock tree with delay cells for hold, and global route
===========================================================

The design of r05 was given the same tree, with two changes in hold
repair: the kit's HB delay cells may be used, and the margin is 10 ps.
Global placement ran once more in this run, from the same inputs, and gave
the same 6 lockup latches and 85 clock gate copies as r05. Its detailed
placement read -32.7 ps of setup (TNS -160 ps) with ideal clocks, against
+21.1 ps in r03, whose constraints differ only where the tree exists. The
50 ps between the two is taken as the spread between global placement runs,
which was not measured further. This run
reached global route with no overflow and timing met at global-route
parasitics, and went on to detailed routing.

Hold repair after the tree (flow/cts_post.tcl, placement parasitics, both
corners loaded)::

    [INFO RSZ-0046] Found 11525 endpoints with hold violations.
    final |  0 |  9594 |  0 | +8.2% | -32.987 | -201.797 | u_pos_pred.s1_vertex[0]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9594 hold buffers.

The worst hold paths in the global-route report now pass through HB4xp67
cells. A macro input such as ``u_in_fifo.u_ram_hi.u_macro/wdata_in[62]``
takes two of them (34 and 54 ps at the fast corner) against the macro's
50 ps of hold.
The few endpoints left were repaired at global route::

    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    final |  0 |  13 | 11 |  0 |  0 | +0.0% |  1.241 | -104005.5 |  0.0 |  0 | _52850__split7/ENA
    [INFO RSZ-0046] Found 528 endpoints with hold violations.
    final |  0 | 534 |  0 | +0.2% | 10.005 |   0.000 | u_bitplane.g_entry[6].g_group[1].group_data[116]$_DFF_P_/SI
    hold violation count 0

    Total  3137346  746340  23.79%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 543152 um

The worst setup paths end at clock gate enables (``_52850__split7/ENA``),
because a gate is clocked near the root of its branch, about 200 ps ahead
of its registers, while the enable comes from a register on a late leaf.
The tree spreads from 245 to 428 ps on ``clk`` (report_clock_skew at global
route), and the macros' clock pins, joined to register leaves, fall inside
that range (``u_pos_pred.u_hist_b.u_macro/wclk`` at 435 ps after the tree).
Port budgets count from the mean arrival, so this spread costs the ports
nothing, but it is what makes hold repair expensive.

==========================  ===================  ======================
figure                      after the tree       after global route
                            (4_cts.odb)          (5_1_grt.odb)
==========================  ===================  ======================
setup WNS (SS)              +4.9 ps              +0.06 ps
setup TNS                   0                    0
hold WNS (SS and FF)        -33.3 ps             +10.0 ps (margin met)
hold buffers added          9,594                534 more
overflow                    n/a                  0 (M2 38%, M3 40%)
design area                 15,584 um2, 68%      15,626 um2, 68%
clk latency, min to max     218 to 413 ps        245 to 428 ps
clk setup skew              221 ps               210 ps
cfg_clk latency             87 to 153 ps         97 to 165 ps
==========================  ===================  ======================

After the tree, setup at the fast corner was +262 ps. The hold count at
global route covers both corners. The figures rest on the macros' typical-only views and
are estimates. A max slew of 320.5 ps against 320 ps was left on one split
gate's SE pin after the tree. Detailed routing, extraction, DRC and the
shift mode with a propagated clock were not yet checked when this record
was written.
