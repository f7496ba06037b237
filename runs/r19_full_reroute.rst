r19: ECO routing round with every net routed from its guide
============================================================

r19 runs the ECO stage on r16's routed database with its routing round on
(``VSD_ECO_ROUTE = 1``), the late port registers moved up their clock
branches (``VSD_ECO_PORT_SKEW = 1``) and, new here, every signal wire
destroyed before the detailed route, with the global-route guides kept
(``VSD_ECO_ROUTE_ALL = 1``). It ran ``make eco NUM_CORES=12`` and then
``make final``, ``make views`` and ``make own-checks`` in the working
checkout at commit c16fcf3 (flow files; design files as release 1.0,
commit 9549114). Every stage up to detailed routing was reused by its hash.
s11 is ``signoff run signoff/vsd.toml -j 12 --record`` on its database,
after the views of commit 306c0a9 were committed.

A threshold-voltage stage after it (``make eco-vt``, flow/eco_vt.tcl,
commit 0cc1a8b) then took one register off SLVT and mended the last hold
miss by same-footprint swaps, with no routing. Its database is signed off
as s12 (below).

Cause
-----

r17 and r18 (runs/r17_eco_routing.rst) showed that the detailed router,
started on a routed database, routes the whole die again from every guide
and stops with DRT-1231 at two flop pins even when nothing was changed.
r16's own first route, from guides with no wire in place, found access to
every pin and ended with no violation. So the round now starts the router
as the routing stage does: after the ECO's edits, incremental global
routing of the changed nets, and the destruction of every remaining signal
wire.

ECO edits
---------

The edits are r17's, since the stage's code before the route is the same::

    ECO: clock clk, mean register arrival 535.0 ps, 463 port registers, latest +95.7 ps
    ECO: clock clk after 10 moves and 3 buffers removed: mean 534.2 ps, port registers -32.1 to +35.9 ps
    ECO: new clock buffer eco_clkbuf_3 for 12 sinks of clknet_2_3_0_core_clk_regs at 103.113 71.505
    [INFO RSZ-0038] Inserted 4 buffers in 8 nets.
    [INFO RSZ-0046] Found 293 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 371 hold buffers.
    ECO: clock pins moved 10, clock slew fixes 5, shift-mode hold cells 32
    ECO: cells added 409, resized 6, moved 0, removed 3, neighbours 869
    ECO: 56293 wires destroyed, every signal net is routed again from its guide

The clock slew fixes are three clock drivers taken from BUFx8 to BUFx12 and
two new BUFx12 (eco_clkbuf_3 for the 12 predictor flops on an upper tree
net, eco_clkbuf_4 for the eight bit-plane flops on a BUFx8 leaf).
Legalization moved the new cells by up to 17.2 um (2,099.9 um in all).

Detailed route
--------------

=========  ==========
iteration  violations
=========  ==========
0          30,097
1          5,286
2          3,597
3          133
4          4
5          1
6          1
7          0
=========  ==========

1 h 54 min 40 s at 12 threads, peak 28.1 GB, no antenna violation, wire
length 527,165 um and 752,874 vias (r16: 2 h 11 min, 29,536 and 5,176
violations after the first two iterations). The whole stage took 129.0 min.

Timing in the flow
------------------

The stage's report (flow timing, ps; FF is the fast corner)::

    ECO: figure                 before   repaired     routed    swapped
    ECO: setup slow              -63.4        6.8      -16.4        8.7
    ECO: hold slow                21.1       21.1       17.4       17.4
    ECO: setup fast              236.3      248.0      249.3      249.3
    ECO: hold fast               -11.8        0.6       -0.3       -0.3
    ECO: setup endpoints           114          0          8          0
    ECO: hold endpoints             16          0          1          1
    ECO: slew                       12          6          6          6

"before" is r16's routed database before any swap, "repaired" the flow's
estimate after the edits, "routed" the extracted new wires, and "swapped"
after 70 setup swaps to SLVT on those wires. The new wires cost 23 ps of
setup against the estimate, which the swaps took back.

s11: sign-off of r19
--------------------

``SIGNOFF FAIL vsd (not signed off): 26 passed; failed: clocks; open:
slack, electrical``. The clocks check failed only because its two pending
rows no longer failed: port skew and clock slew are met.

=============================  =====================  ==========================
figure                         s10 (r16)              s11 (r19)
=============================  =====================  ==========================
setup at SS                    +12.9 ps               +8.7 ps
hold at FF                     -8.3 ps (shift mode),  -0.3 ps, one endpoint in
                               -1.6 ps (functional)   both modes
port skew at SS (limit 45.5)   94.5 ps                38.0 ps
clock-pin slew at TT (60)      92.1 ps                47.9 ps
slew (0.32 ns)                 6 pins, 0.3751 ns      6 pins, 0.3664 ns
IR drop                        1.67%                  1.67%
power (sign-off's check)       77.30 mW               77.40 mW
router, DRC, LVS               clean                  clean
=============================  =====================  ==========================

The one hold miss::

    Startpoint: u_in_fifo.port_data[31]$_DFFE_PP_
    Endpoint: u_in_fifo.u_ram_lo.u_macro
      0.2834 ^ u_in_fifo.port_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      ... five RVT hold buffers and an RVT inverter ...
      0.4032 v u_in_fifo.u_ram_lo.u_macro/wdata_in[31] (fakeregfile_128x64)
     -0.0003   slack (VIOLATED)

Every cell on it is RVT already, so the ECO's swaps could do no more. The
slews are on the same two nets as in s10 (pending row).

The own checks on r19's database (``make own-checks``): scan shift PASS on
all 16 chains, four-state simulation PASS, floorplan 0 failed, gating PASS
(99.1%), power ratios idle 12.0% PASS and position-only 48.6% FAIL (TT
8.2% and 46.3%), and check_vt FAIL::

    SLVT always-clocked flop: 1
      u_regs.tab_desc_a\[0\]$_SDFFCE_PP0P_ (SDFHx1_ASAP7_75t_SL)

One of the 70 setup swaps on the new wires took this register, which no
clock gate stops, to SLVT. The clock report of that run was not made: the
run was stopped when a flow file changed under it.

eco-vt: the threshold-voltage stage
-----------------------------------

flow/eco_vt.tcl works on the ECO's routed database and its extracted wires
and changes only masters of the same footprint, so no wire is routed again.
It takes clock cells and registers that no clock gate stops off SLVT, gives
SLVT to other cells of paths that this leaves within 2 ps of setup, and for
a hold endpoint within 2 ps gives the launching register its RVT twin, or,
where the register and every cell between are RVT already, the buffer that
drives the register's clock pin, if the registers on that clock net keep
25 ps of setup at their outputs and 8 ps of hold at their inputs. Hold
swaps that worsen setup or the worst hold are undone::

    ECO-VT: rule swap u_regs.tab_desc_a\[0\]$_SDFFCE_PP0P_ SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_L
    ECO-VT: hold swap clkbuf_4_1_0__31343_ BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
    ECO-VT: hold swap clkbuf_2_1__f__26569__split4 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
    ECO-VT: hold swap clkbuf_4_3_0__31343_ BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
    ECO-VT: hold swap clkbuf_2_0__f_u_bitplane.g_entry\[5\].g_group\[7\].g_lane\[1\].slot_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
    ECO-VT: hold swap clkbuf_2_0__f_u_bitplane.g_half\[0\].g_axis\[2\].g_group\[1\].g_lane\[3\].slot_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R
    ECO-VT: figure               before      after
    ECO-VT: setup                   8.7        8.7
    ECO-VT: hold                   -0.3        0.7
    ECO-VT: setup endpoints           0          0
    ECO-VT: hold endpoints            1          0

Its first version crashed (signal 11 in a path property) because it read
path objects after a swap had invalidated them. It now lists the endpoints
and cells first. The rule in flow/eco_swaps.tcl that let the ECO stage
put the register on SLVT is unchanged, since changing it would change the
ECO stage's hash and cost another two-hour route: the eco-vt stage takes
back whatever that rule lets through.

s12: sign-off of r19 after eco-vt
---------------------------------

``make final`` ran the stock final stage on the eco-vt database, ``make
views`` wrote the views committed in 366dbe5, and s12 is ``signoff run
signoff/vsd.toml -j 12 --record`` on it, with the port skew, clock slew and
hold rows taken out of ``signoff/pending`` (a run of ``--only
lock,slack,clocks,electrical`` had passed them first)::

    SIGNOFF OPEN vsd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

================================  ==============  ==============
figure                            s11             s12
================================  ==============  ==============
setup at SS, TT, FF (ps)          +8.7, +172.7,   +8.7, +172.6,
                                  +247.6          +248.6
hold at FF, both modes (ps)       -0.3            +0.3
port skew at SS (ps)              38.0            38.0
clock-pin slew at TT (ps)         47.9            47.9
slew (0.32 ns)                    6 pins, 0.3664  6 pins, 0.3664
IR drop                           1.67%           1.67%
power (sign-off's check, mW)      77.40           77.40
================================  ==============  ==============

``make own-checks`` on the same database: scan shift PASS on all 16 chains,
four-state simulation PASS, check_floorplan 0 failed, gating PASS (99.1%),
check_vt PASS (1,553 SLVT cells, 2.6%, none on the clock), and the power
ratios::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW  SS macro mW  activity
    full_load      2638.0     2902      17.9868       0.6848      21.6157      35.9879    100.0%
    positions      1375.0     1513       8.7326       0.7565       9.9974      35.8819    100.0%
    idle           2727.0     3000       2.1534       0.8084       1.7649       0.9023    100.0%
    idle / full_load at SS: 12.0% (target at most 15%, TT 8.2%): PASS
    positions / full_load at SS: 48.6% (target at most 35%, TT 46.3%): FAIL

The clock report gives the registers of ``clk`` 484.2 to 646.2 ps after the
pin at SS (mean 534.6) and 278.5 to 373.8 ps at FF, and the port registers
-32.7 to +38.4 ps from the mean at SS, the latest ``u_blk_buf.out_data``
behind ``out_ready``.

Not run or not done
-------------------

* The two slew nets were not split: it needs another routing round
  (pending row). A session on the s12 database with its SPEF, trying
  larger SLVT drivers in place of the present ones, showed that sizing
  cannot mend them, because the wire dominates::

      Net net9067  Wire capacitance: 34.823  Number of loads: 14
      Net net8561  Wire capacitance: 40.353  Number of loads: 11
      driver      BUFx6f  BUFx12  BUFx24   (worst slew at a load, ps, SS)
      place9068   357.9   340.4   336.5
      place8562   349.9   328.8   321.2

  ``repair_design`` in the ECO timed them with wire-load models (EST-0027),
  not with the extracted wires, which is why it left them. Each net needs a
  buffer placed near its far loads.
* The ECO stage's own swap rule still lets an always-clocked register or a
  clock buffer reach SLVT; eco-vt corrects it afterwards.
* r15's RTL (branch pos3) was not routed, so the position-only ratio stays
  at r16's RTL.
