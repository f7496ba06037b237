r17 and r18: ECO routing rounds on the release database
========================================================

r17 and r18 run the ECO stage again on r16's routed database, now with clock
tree edits, repair and a routing round (flow/eco.tcl with flow/eco_clock.tcl
and flow/eco_shift.tcl). Every stage up to detailed routing was reused by
its hash, so r16's placement, tree and wires are the starting point. Both
ran ``make eco NUM_CORES=12`` in the working checkout with the design files
of release 1.0 (commit 9549114). r17 also moved the late port registers up
their clock branches and was stopped in its routing round. r18 left them
where they are.

Causes
------

s10 left four items open on r16, and three of them trace back to the clock
tree. The tree builder balanced the gated branches with chains of delay
buffers, up to 18 BUFx8 cells in a row, and a few branches came out late.
Tracing the clock paths of the late port registers at SS with the final
SPEF gave::

    branch                              sinks  port registers  late by (ps)  delay buffers on its path
    _72284_ (u_ref_port, ref_ data)        26              26  93 to 96      17
    _64099_ (u_in_fifo, in_ data)         128             128  68 to 70      16
    clk_regs leaves (u_ref_port, u_regs)   27               8  74 to 86      18
    u_gate_blk leaves (u_blk_buf)          30              14  66 to 68      8
    _72979_ (u_regs)                        9               1  73            17

Each sits below a chain that can be shortened without crossing a clock gate.
The clock slew is two nets: ``clknet_2_3_0_core_clk_regs``, an upper tree
net of one BUFx12 on which the builder hung 12 predictor flops (97 ps at
SS), and one bit-plane leaf net of a BUFx8 with eight flops (91 ps). The six
data slews are on two repair-buffer nets of 11 and 14 loads.

The flow's own timing did not show the shift-mode hold misses that sign-off
found on ``u_regs.errors[0]/D`` (-8.3 ps in s10). The kit's hold checks on a
scan flop's D pin apply only while SE is low, so OpenSTA drops them under
the shift mode's case analysis, while sign-off keeps them. A shift-mode
session with ``scan_en`` freed gave sign-off's three worst endpoints to
0.1 ps::

    u_regs.errors[0]$_SDFFE_PP0P_/D       -8.253953   (s10: -8.3)
    u_regs.errors[1]$_SDFFE_PP0P_/D       -6.510126   (s10: -6.5)
    u_regs.u_req_sync.stage[0]$_DFF_P_/D  -4.100525   (s10: -4.1)

Fix
---

After r16's threshold-voltage swaps, the stage works in one session with
incremental global routing running:

* ``eco_port_skew`` (r17 only) moves the clock input of each branch with
  late port registers up its own chain. Of every pin on such a register's
  clock path and every net above it with no clock gate between, it takes
  the move that brings every port register below the pin within 24 ps of
  the mean, aiming at +10 ps, with the fewest sinks below it and the new
  driver within 50 um. The delay buffers left without loads are removed, and
  the constraints are read again, since the port budgets count from the mean
  register arrival.
* ``eco_clock_slew`` gives a clock driver under BUFx12 with a pin over 55 ps
  at SS the BUFx12, and a net still over gets a new BUFx12 for its registers.
* Slew, setup and hold (3 ps margin) are repaired in the functional mode.
* flow/eco_shift.tcl lists the shift-mode hold endpoints within 3 ps in a
  session of its own, with ``scan_en`` freed, and each pin that has 40 ps of
  functional setup to spare gets a hold cell (HB1xp67).
* The changed nets are routed again. A net whose pin the router finds
  without access (DRT-1231) loses its wire, and the route is run again.

r17: port registers moved
-------------------------

The moves met the port band in the flow's timing::

    ECO: clock clk, mean register arrival 535.0 ps, 463 port registers, latest +95.7 ps
    ECO: clock pin _64099_/CLK from clknet_1_0__leaf_clk to delaynet_114_clk, 55.5 ps earlier, 128 sinks, 22.7 um
    ECO: clock pin _72284_/CLK from delaynet_84_clk to delaynet_98_clk, 84.3 ps earlier, 26 sinks, 16.5 um
    ECO: clock clk after 10 moves and 3 buffers removed: mean 534.2 ps, port registers -32.1 to +35.9 ps

They cost hold, as expected from launching flops that now clock 55 to 94 ps
earlier: 293 endpoints inside the 3 ps margin, the worst at -36.7 ps, and
371 hold buffers to mend them, beside 4 slew buffers, 2 clock buffers and 31 shift-mode hold
cells. Legalizing the new cells moved them by up to 17.2 um (2,100 um in
all). The routing round did not converge::

    attempt  iteration 0        iteration 1   iteration 2
    1        stopped, DRT-1231  -             -
    2        8,361              6,934         stopped, DRT-1231 on three other pins
    3        11,503             10,069        stopped by us after 1 h 55 min in all

Each iteration took 21 to 23 min at 12 threads and 28 GB, since the router
works over the whole die again. Each stop on DRT-1231 named flop pins of
untouched nets, and other pins after each retry. At that rate the round would not have
ended within the session, so r17 was stopped and its database was not
kept.

r18: without the port register moves
------------------------------------

r18 ran the same stage without the moves, and with one more rule: cells
within 1 um of a changed cell in its row count as touched, so that their
nets are routed again too. The repair was small::

    ECO: clock driver clkmacro_2_fifo_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L for clkmacro_2_fifo_clk_net
    ECO: new clock buffer eco_clkbuf_3 for 12 sinks of clknet_2_3_0_core_clk_regs at 103.113 71.505
    [INFO RSZ-0038] Inserted 4 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    ECO: shift-mode hold 0.3 ps at u_regs.cmd_wdata[4]$_DFFE_PN_/D, hold cell eco_shift_hold_0

In all, 3 clock drivers resized, 2 clock buffers, 4 slew buffers, 62 hold
buffers and 11 shift-mode hold cells, moved by up to 16.1 um (81.5 um in
all) in legalization. Hold repair started from 70 endpoints inside the
margin, the worst ``u_regs.errors[0]/D`` at -8.3 ps, which the flow's
functional timing sees because its scan enable is free, and ended at
+3.0 ps with the estimated wires. The first detailed route still took 22 min over the
whole die, reached 3,761 violations at 80% as r17 had (3,789), and stopped
on DRT-1231 at the same two pins as r17's first attempt::

    [ERROR DRT-1231] Pin u_bitplane.g_entry\[4\].g_group\[6\].g_lane\[0\].slot_data\[14\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_pos_pred.ring\[2\]\[34\]$_DFFE_PP_/SI does not have access point

So the stops do not depend on the cells that the ECO adds. A detailed
route of r16's ECO database with no change at all (6 threads, the stage's
router settings) confirmed it: 2,675 violations at 90% of iteration 0, then
the same two DRT-1231 stops. The same route of r16's routed database from
before the ECO, without the threshold-voltage swaps (12 threads), stopped
at the same two pins after the same 2,675 violations, so a second detailed
route of this layout cannot pass them whatever the ECO does. A ``pin_access``
run on a database with r17's clock edits and repair, legalized as the stage
does, found no pin without an access point (``#stdCellPinNoAp = 0``). r18
was stopped in its second attempt, since the route would have taken about
as long as r16's.

=====================================  ===================  ===================  ===================
figure                                 r16 after the swaps  r17 after repair     r18 after repair
=====================================  ===================  ===================  ===================
setup at SS (flow, ps)                 +12.9                +6.8                 no miss to repair
hold at FF (flow, ps)                  -8.3                 +3.0                 +3.0
port registers against the mean (ps)   -32.9 to +95.7       -32.1 to +35.9       as r16
new cells                              0                    408                  79
routing round                          not run              stopped (3 attempts) stopped (2 attempts)
=====================================  ===================  ===================  ===================

The figures after repair are the flow's, with estimated wires for the new
nets. Neither run reached extraction, so nothing here is a sign-off figure.

Outcome
-------

The release flow keeps ``VSD_ECO_ROUTE = 0`` and ``VSD_ECO_PORT_SKEW = 0``.
With them the stage rebuilt r16's database: ``make final NUM_CORES=3`` with
the flow files committed with this record gave the same netlist, DEF and
database byte for byte, the same SPEF past its date line, and a GDS with
the same cells and shapes. The hold,
slew, clock slew and port skew items stay open in ``signoff/pending``.

On a routed database the router reads every net's guide and works over the
whole die again, which on this block costs about as much as r16's first
route (31 to 39 min an iteration), however small the change, and it does not
get past the two pins above. A round that converges will have to either
destroy every wire and route from the guides, as r16's first route did
without a violation in 2 h 15 min, or route the changed nets alone, with
every untouched net made special with its shapes in a scratch copy and the
new wires spliced back. Neither was tried.

Not run or not done
-------------------

* No routing round of either run finished, so there was no extraction,
  views or sign-off run on their databases.
* The port register moves were not tried with fewer hold buffers, for
  example by moving less far or by delaying the capture side.
* r15's RTL was not routed.
