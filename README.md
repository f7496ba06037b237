# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r27)](runs/img/r27_route.png)

A block buffer is released for output in the cycle of its last row write,
so a stream of short blocks leaves at one beat per cycle where the
interface specification (Rate) says it should; the bench's short case
checks it in the wide run. The hand-off SDC of each mode is resolved from
every constraint file that sign-off reads for that mode, and the read-back
check holds it to those files at SS, TT and FF.

The layout is r27 (runs/r26_checked_routes.rst). Synthesis to detailed
routing are r23's, from a clean clone of commit f53727f, whose stage
inputs equal the current files. The ECO and eco-vt stages ran at commit
676443a, the eco-post stage at commit 6facfb8 (r26), and the eco-check and
final stages at commit c97bde2, with `make -o eco-post final`. That commit
changed how the route checks match net names, an input of eco-post, so
`make final` at the current commit runs eco-post again. The figures below
come from sign-off run s19 on r27 (checkout c97bde2 with r27's views in
`views/` and the routing and DRC rows taken out of `signoff/pending`) and from `make own-checks` on the same database, unless a row
says otherwise. Release 1.0 (tag `v1.0`, design commit 9549114, sign-off
s10) holds r16's views and figures, in runs/r16_release.rst.

Four stages follow detailed routing. The ECO stage (`flow/eco.tcl`)
moves late port registers up their clock branches, judged by the measure
that sign-off and the constraints use, gives each clock net over the slew
limit a BUFx12, splits each net with a load within 10% of the slew limit
(`flow/eco_slew.tcl`), repairs slew, setup and hold in both modes, and
routes every signal net again from its guide. The threshold-voltage stage
(`flow/eco_vt.tcl`) keeps clock cells and always-clocked registers off
SLVT by same-footprint swaps. The eco-post stage (`flow/eco_post.tcl`)
then works on extracted wires in rounds. Its first round moves LVT cells
with 60 ps of setup to spare to their RVT twins for leakage
(`flow/eco_recover.tcl`). Every round makes same-footprint swaps, gives a
driver near the slew limit a larger twin, moves clock pins and adds clock
buffers until every port register lies within 5% of the period less 3 ps
of the mean register arrival, and puts hold cells at every endpoint within
2 ps in either mode. Each round routes only the nets that it touched, with
every other wire held as it is (`flow/eco_route_nets.tcl`). The router's
own check then runs on the tiles that those wires cross, with every net
restored. The router does not see corner-spacing and end-of-line rules
against the held copies, so each marker between a routed net and a held
net becomes a keep-out box, and the routed net is routed again, in up to
six passes. What is left goes to the next round, which reads the result
extracted. The eco-check stage (`flow/eco_check.tcl`) runs the same check
once more on the finished database around every net that eco-post routed,
and routes both nets of each marker.

The design is **signed off**: s19 gives SIGNOFF PASS, with 30 checks
passed and none failed or open. Routing and DRC are clean, with no
violation of sign-off's routing check and no DRC marker; slack has no setup
or hold miss at SS, TT or FF in either mode; the port registers of `clk`
lie within 5% of the period at every corner. Of the project's own checks on
r27, scan shift, four-state simulation, floorplan, gating, SLVT share and
the idle ratio pass; the position-only ratio reads 47.8% at SS against the
specification's 35% and stands in `signoff/pending`. CI (`.ci/run`, with
an empty HOME) passed on a clean clone of commit c4c969c, which holds the
flow, views, `runs/signoff.csv` and `signoff/pending` of s19, in 868 s; the
later commits change documents and the runs table only.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | setup +10.1 ps at SS, +164.5 ps at TT, +239.4 ps at FF, extracted, both modes | s19 |
| hold, SS and FF | no violation | +2.0 ps at FF, +11.4 ps at TT, +21.9 ps at SS, both modes | s19 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing | s19 |
| full-load throughput | at least 0.95 words per lane cycle | 1.0000 | bench `test=full_load`, s19 |
| wide block | at least 0.95 words per lane cycle | 1.0000 | bench `test=wide`, s19 |
| short blocks | one beat per cycle where the Rate conditions hold, at least 0.95 | 1.0000 on four-beat blocks (0.8899 with the release of release 1.0, fault `late_release`) | bench `test=wide`, short case, s19 |
| position-only rate | one vertex per cycle | 1.0159 vertices per cycle | bench `test=positions`, s19 |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | s19 |
| outline | 2:1, north edge long, 54% at the floorplan | die 220.86 x 110.43 um, fixed at RTL freeze at 54.0%; 66.5% after the tree, repair and the ECO stages | s19 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | r27 |
| cells | about 50,000 placed | 49,666 synthesized, 59,145 placed with tree, repair, hold and ECO cells | s19 |
| scan | full scan on 16 chains | 16 chains of 1,033 to 1,035 flops, 3 lockup latches; shift simulation passes on every chain | r27 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 47.5 ps; port skew 38.0 ps at SS, 28.3 ps at TT, 23.0 ps at FF (limit 45.5 ps) | s19 |
| clock gating | at least 90% of flops gated | 99.1% | r27 |
| SLVT share | at most 32% of cells | 2.1% (1,263 cells), none on the clock | r27 |
| idle power | within 15% of full load | 11.1% at SS (TT 8.3%), routed | r27 |
| position-only power | within 35% of full load | 47.8% at SS (TT 46.2%), routed; best 43.5% after the tree on the third attempt's RTL (r15, not routed): **open** | r27, r15 |
| static IR drop | within 3% per rail | 1.74% (10.95 mV) at SS | s19 |
| routing, DRC, LVS | clean | sign-off routing check 0 violations, DRC 0 markers, LVS passes; the router and its check left nothing after the last routes of eco-post and eco-check | r27, s19 |
| electrical | Liberty slew limit 0.32 ns | no pin over the limit, worst 0.3132 ns at SS | s19 |
| signoff | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | s19 |

Open items are listed in `signoff/pending` and runs/r26_checked_routes.rst.
The mutant check on commit 3fda1fe passes its bars (29 of 30 and 19 of 20
caught), but two mutants survive. Each adds clock pulses and changes no
port in any cycle of the bench's runs, so the port-only bench has no test
that catches them. tb/README.rst lists them with that evidence.

## Test command

    bash .ci/run

which runs `make ci`: the model's unit tests, a check that the committed
cases equal the generated ones, `signoff run --only lock,design,bench,coverage,mutants`,
a bench build at `LANES` = 4, the flow through global placement with its
constraint and macro checks, `signoff run --early` on the placed database,
and the floorplan and scan check.

## Tools

The project needs the machine's installed tools and installs nothing else:
the sign-off command `signoff` (the project's sign-off, configured in
`signoff/vsd.toml`), Verilator, Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout,
Icarus Verilog and Python 3.11 (standard library only).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the simulation models of the two SRAM macros |
| `model/` | the reference model and encoder; `model/gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS settings and Tcl hooks; `flow/flow.mk` holds the stage targets |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run records and pictures |

## Building

| command | result |
|---|---|
| `make place` | the placed database under `build/flow` (`build/` may be a link to a cache folder) |
| `make final` (from `flow/flow.mk`) | the clock tree, routing, the four stages after it (ECO, eco-vt, eco-post, eco-check), fill, final report and GDS |
| `make eco` | the ECO stage on the routed database, in flow variant `eco`: threshold-voltage swaps, and with `VSD_ECO_ROUTE` at 1 (as set) clock, slew and hold repair and a routing round of every net |
| `make eco-vt` | same-footprint threshold-voltage swaps on the ECO's routed database, in flow variant `eco_vt` |
| `make eco-post` | port skew, slew and hold on the extracted wires of the eco-vt database, in flow variant `eco_post`: leakage recovery in the first round, then rounds of swaps, clock-pin moves, clock buffers for early port registers and hold cells, each routing only the nets that it touched and routing again, around keep-out boxes, those that the router's own check finds too close to a held net (`flow/eco_post.tcl`) |
| `make eco-check` | the router's own check on the tiles of every net that eco-post routed, on its last database, and a route of both nets of each marker in passes, in flow variant `eco_check`, where `make final` then runs (`flow/eco_check.tcl`) |
| `make views` | GDS, abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF and both stand-alone SDCs in `build/views`, each SDC resolved from the files that sign-off reads for its mode; `make views-copy` puts the LEF and Liberty into `views/` |
| `make signoff` | everything from a clean checkout, then the views and `signoff run signoff/vsd.toml`, with every own script (`make own-checks`) running beside them into `build/own-checks.log`, which is printed at the end; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of `clk` and `cfg_clk` at SS and FF, in `build/checks/clock_report_SS.rpt` and `clock_report_FF.rpt` (also part of `make own-checks`) |
| `make cases` | the bench cases, regenerated from the reference model |

Each flow stage keeps a hash of its inputs, with paths taken relative to the
checkout, and reruns only when their content changes, so a checkout at
another path reuses the stages already built (s05 ran from such a checkout).
On 12 threads the flow takes about 50 minutes to global route, and detailed
routing of this block took 2 h 15 min and 26.4 GB in r16. On the 15-core
machine of r21, at 14 threads, it took 54 minutes to global route and
2 h 37 min and 27.3 GB to route in detail; the whole `make signoff` from a
clean checkout takes about 8 h there. Router iteration 0 alone (35.6 min) was tried as the
ECO's extraction source in r22 (runs/r22_route_trial.rst): it read setup at
SS 9.3 ps off and missed two nets that the ECO splits, so the first detailed
route stays.

The clock report (`scripts/clock_report.tcl`) times the routed database with
its SPEF at one corner per OpenROAD session, because OpenSTA mixes the clock
latencies of several loaded corners. For each clock it gives the late rise
arrival at the register clock pins as minimum, mean, maximum and skew, for
gated and ungated registers apart and for the macro clock pins. It then lists
the registers and clock gates on port paths by their offset from the mean
register arrival, which the port budgets count from. It passes no verdict on
the tree. On r16 at SS, `clk` reaches 16,507 registers between 484.6 and
644.9 ps (mean 535.0 ps), the port registers of the reference stream up to
95.7 ps after the mean, and no clock gate is on a port path.
