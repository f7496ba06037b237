# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r23)](runs/img/r23_route.png)

A block buffer is released for output in the cycle of its last row write
(commits b3d5849 and f53727f), so a stream of short blocks leaves at one
beat per cycle where the interface specification (Rate) says it should.
The bench's short case, in the wide run, reads 1.0000 and fails below
0.95, and the sign-off fault `late_release`, which releases a cycle later,
must make that run fail. The hand-off SDC of each mode is resolved from
every constraint file that sign-off reads for that mode, and the read-back
check holds it to those files at SS, TT and FF.

The layout of this RTL is r23 (runs/r23_buffer_release.rst): `make
signoff` from a clean clone of commit f53727f at 12 threads, 5 h from an
empty build folder to the end of sign-off. Its sign-off s14 ran with the
view scripts of that commit. The views were then rebuilt on r23's final
database with the view scripts of commit a6e6a77, which resolve each
SDC from the files that sign-off reads, and are the ones in `views/`;
sign-off s15 ran on them from a checkout of that commit with the rebuilt
views in place. The figures
below come from s14 and s15 (the same database) and from `make
own-checks` on r23, unless a row says otherwise. Release 1.0 (tag `v1.0`,
design commit 9549114, sign-off s10) holds r16's views and figures, in
runs/r16_release.rst. Release 1.0's RTL released a buffer a cycle later,
and its last whole sign-off is s12 on r19 (runs/r19_full_reroute.rst).

The ECO stage (`flow/eco.tcl`) moves the late port registers up their clock
branches, gives each clock net over the slew limit a BUFx12, splits each net
with a load within 10% of the slew limit on the extracted wires by a buffer
at the midpoint toward those loads (`flow/eco_slew.tcl`, since commit
b27e371), repairs slew, setup and hold in both modes (371 hold buffers and
59 shift-mode hold cells on r23), and then routes every signal net again
from its global-route guide. Routing only the changed nets stopped on
DRT-1231 at untouched pins in r17 and r18, while this round routed with no
violation in r19 and r23. The threshold-voltage stage (`flow/eco_vt.tcl`)
then works by same-footprint swaps only: it keeps clock cells and
always-clocked registers off SLVT and mends hold within 2 ps.

The design is **not signed off**. s15 gives SIGNOFF OPEN: every check passes or is N/A except slack and clocks, whose misses stand in `signoff/pending`. On r23
hold misses by 3.1 ps at FF in the functional mode (9 endpoints) and by
5.9 ps in the shift mode (30 endpoints) after the ECO's routing round,
whose estimate before routing was -1.6 ps at FF, and a port register of
`clk` is clocked 66.0 ps after the mean register arrival at SS against
45.5 ps, after the ECO's 26 clock-pin moves. Both were met on
release 1.0's layout (s12, s13) and are the next work: a hold and port-skew
ECO on r23's routed database. Of the project's own checks, the
position-only power ratio misses after three recorded attempts and stands
in `signoff/pending`; scan shift, four-state simulation, floorplan,
gating, SLVT share and the idle ratio pass on r23. CI (`.ci/run`, with an
empty HOME) passed on a clean clone of commit d4ce62e in 17 min 59 s,
beside r23's detailed routing; the later commits change documents,
records, `views/`, `runs/signoff.csv` and `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | setup +12.5 ps at SS, +171.9 ps at TT, +251.5 ps at FF, extracted, both modes | s14, s15 |
| hold, SS and FF | no violation | -3.1 ps at FF (functional, 9 endpoints), -5.9 ps at FF (shift, 30 endpoints), +10.2 ps at TT, +17.8 ps at SS: **open** | s14, s15 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing | s14, s15 |
| full-load throughput | at least 0.95 words per lane cycle | 1.0000 | bench `test=full_load`, s15 |
| wide block | at least 0.95 words per lane cycle | 1.0000 | bench `test=wide`, s15 |
| short blocks | one beat per cycle where the Rate conditions hold, at least 0.95 | 1.0000 on four-beat blocks (0.8899 with the release of release 1.0, fault `late_release`) | bench `test=wide`, short case, s15 |
| position-only rate | one vertex per cycle | 1.0159 vertices per cycle | bench `test=positions`, s15 |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | s15 |
| outline | 2:1, north edge long, 54% at the floorplan | die 220.86 x 110.43 um, fixed at RTL freeze at 54.0%; 66.5% after the tree, repair and the ECO | s14 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | r23 |
| cells | about 50,000 placed | 49,666 synthesized, 59,121 placed with tree, repair, hold and ECO cells | s14 |
| scan | full scan on 16 chains | 16 chains of 1,033 to 1,035 flops, 3 lockup latches; shift simulation passes on every chain | r23 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 48.7 ps; port skew 66.0 ps at SS and 46.0 ps at TT (limit 45.5 ps): **open** | s14, s15 |
| clock gating | at least 90% of flops gated | 99.1% | r23 |
| SLVT share | at most 32% of cells | 1.4% (806 cells), none on the clock | r23 |
| idle power | within 15% of full load | 12.3% at SS (TT 8.3%), routed | r23 |
| position-only power | within 35% of full load | 48.7% at SS (TT 46.2%), routed; best 43.5% after the tree on the third attempt's RTL (r15, not routed): **open** | r23, r15 |
| static IR drop | within 3% per rail | 1.74% (10.9 mV) at SS | s14, s15 |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC and LVS pass | r23, s14, s15 |
| electrical | Liberty slew limit 0.32 ns | no pin over the limit, worst 0.3188 ns at SS | s14, s15 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN, not signed off | s15 |

Open items are listed in `signoff/pending` and runs/r23_buffer_release.rst.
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
| `make final` (from `flow/flow.mk`) | the clock tree, routing, both ECO stages, fill, final report and GDS |
| `make eco` | the ECO stage on the routed database, in flow variant `eco`: threshold-voltage swaps, and with `VSD_ECO_ROUTE` at 1 (as set) clock, slew and hold repair and a routing round of every net |
| `make eco-vt` | same-footprint threshold-voltage swaps on the ECO's routed database, in flow variant `eco_vt`, where `make final` then runs |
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
