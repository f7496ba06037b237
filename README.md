# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r16)](runs/img/r16_route.png)

Release 1.0 is the tag `v1.0`. Its design files are those of commit
9549114, from which the sign-off run s10 ran, and later commits change only
records and documents. r16 built the block from a clean clone with an empty build folder by
`make signoff NUM_CORES=12 CORES=12`, in two passes in that checkout. The
first ran from synthesis through detailed routing (2 h 15 min, no
violation) and stopped in the views, whose GDS stream lacked the RVT cells.
With that fixed and the ECO stage's setup swaps added, the second pass reused
every stage through routing by its hash and ran the ECO stage, the final
report, the views, the sign-off command (s08) and the own checks. s10 is
`signoff run --record` on that database after the views were committed and
sign-off's functional mode had bounded the scan inputs into the register
port by their own clock's period.

The design is **not signed off**. s10 gives SIGNOFF OPEN: every check of the
sign-off command passes or is N/A except slack (hold at FF), electrical (six
slews) and clocks (port skew and clock slew), all of which stand in
`signoff/pending` with their causes. Of the project's own checks, the
position-only power ratio misses after three recorded attempts. Scan shift,
four-state simulation, gating and SLVT share pass in the release run.
check_floorplan failed there on two faults of its own (chain tracing too
shallow for the hold buffers, the synthesized database looked for in the
wrong variant) and passes on the same database once fixed. CI (`.ci/run`)
passed on a clean clone of commit 9549114 in 17 min 5 s, and on a clean
clone of commit 7ef32eb, which adds the ECO's routing options (off) and
rebuilds the same database, in 16 min.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | setup +12.9 ps at SS, +163.4 ps at TT, +238.0 ps at FF, extracted, both modes | s10 |
| hold, SS and FF | no violation | -1.6 ps at FF in the functional mode (5 endpoints), -8.3 ps at FF in the shift mode (11 endpoints, register-port crossings): **open** | s08, s10 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing | s10 |
| full-load throughput | at least 0.95 words per lane cycle | 0.9921 | bench `test=full_load`, s10 |
| wide block | at least 0.95 words per lane cycle | 0.9924 | bench `test=wide`, s10 |
| position-only rate | one vertex per cycle | 1.0159 vertices per cycle | bench `test=positions`, s10 |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | s10 |
| outline | 2:1, north edge long, 54% at the floorplan | die 220.86 x 110.43 um, fixed at RTL freeze at 54.0%; this RTL fills 55.7% of it, 66.3% after the tree and repair | r16, s10 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | r16 |
| cells | about 50,000 placed | 49,572 synthesized, 58,738 placed with tree, repair and hold cells | s10 |
| scan | full scan on 16 chains | 16 chains of 1,033 and 1,034 flops, 4 lockup latches; shift simulation passes on every chain | r16 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 92.1 ps on 20 pins; port skew 94.5 ps at SS: **open** | s10 |
| clock gating | at least 90% of flops gated | 99.1% | r16 |
| SLVT share | at most 32% of cells | 2.5% (1,481 cells) | r16 |
| idle power | within 15% of full load | 12.1% at SS (TT 8.3%), routed | r16 |
| position-only power | within 35% of full load | 48.5% at SS (TT 46.2%), routed; best 43.5% after the tree on the third attempt's RTL (r15, not routed): **open** | r16, r15 |
| static IR drop | within 3% per rail | 1.67% (10.5 mV) at SS | s10 |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC and LVS pass | r16, s10 |
| electrical | Liberty slew limit 0.32 ns | six pins on two repair-buffer nets, worst 0.3751 ns at SS: **open** | s10 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN, not signed off | s10 |

Open items are listed in `signoff/pending`, runs/r16_release.rst and
runs/r17_eco_routing.rst. The scripted ECO stage (`flow/eco.tcl`, part of
`make final`) swaps cells to their same-footprint SLVT or RVT twins, which
keeps every wire: on r16 it took setup from -63.4 ps to +12.9 ps at SS in
3.4 minutes. The hold, slew and clock slew items need new cells. The stage
has them behind `VSD_ECO_ROUTE = 1`: a BUFx12 for each clock net over the
slew limit, slew and hold repair, and hold cells for the shift mode, whose
misses the flow's shift-mode timing did not show, because the kit's D-pin
hold checks apply only while scan enable is low (flow/eco_shift.tcl). With `VSD_ECO_PORT_SKEW = 1`
it also moves the late port registers up their clock branches, which met the
port band in the flow's timing. Neither routing round converged within a
session on this block (r17, r18): the router works over the whole die
again, at 21 to 23 minutes an iteration and 28 GB, and stopped twice
with DRT-1231 on untouched flop pins, where a route of the unchanged
database stops too. The release flow therefore keeps both off, and rebuilds
r16's database exactly.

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
| `make final` (from `flow/flow.mk`) | the clock tree, routing, fill, final report and GDS |
| `make eco` | the ECO stage on the routed database, in flow variant `eco` (threshold-voltage swaps; clock, slew and hold repair with a routing round when `VSD_ECO_ROUTE` is 1) |
| `make views` | GDS, abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF and both stand-alone SDCs in `build/views`; `make views-copy` puts the LEF and Liberty into `views/` |
| `make signoff` | everything from a clean checkout, the views, then `signoff run signoff/vsd.toml` and every own script (`make own-checks`); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of `clk` and `cfg_clk` at SS and FF, in `build/checks/clock_report_SS.rpt` and `clock_report_FF.rpt` (also part of `make own-checks`) |
| `make cases` | the bench cases, regenerated from the reference model |

Each flow stage keeps a hash of its inputs, with paths taken relative to the
checkout, and reruns only when their content changes, so a checkout at
another path reuses the stages already built (s05 ran from such a checkout).
On 12 threads the flow takes about 50 minutes to global route, and detailed
routing of this block took 2 h 15 min and 26.4 GB in r16.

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
