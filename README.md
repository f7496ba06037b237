# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r09)](runs/img/r09_route.png)

The design is **not signed off**. The table gives each target with the
figure measured so far, the run that made it and the commit it comes from.
Layout and sign-off figures come from r09 and s04, whose flow is at commit
f6bac6b (RTL frozen at fa94c73). The first `make signoff` from a clean
checkout was r08 and s03 at commit 96bd9c1. Bench figures come from s04
and equal those of commit 9e2d9ae.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | +9.3 ps setup over both modes and every corner, extracted | r09, s04 |
| hold, SS and FF | no violation | +2.7 ps at FF over both modes, extracted | s04 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing, whose worst setup is on `clk` | s04 |
| full-load throughput | at least 0.95 words per lane cycle | 0.992 | s04, bench `test=full_load` |
| position-only rate | one vertex per cycle | 1.016 vertices per cycle over the output window | s04, bench `test=positions` |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | s04, bench |
| outline | 2:1, north edge long, 54% at the floorplan | core 216.54 x 106.11 um at 54.0%, die 220.86 x 110.43 um | r09, RTL freeze |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | s04 |
| cells | about 50,000 placed | 45,935 synthesized, 61,196 placed after the tree and 2,810 hold buffers | r09, s04 |
| scan | full scan on 16 chains | 16,415 flops on 16 chains of 1,025 to 1,027, 5 lockup latches; shift simulation passes on every chain | s04 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 39.7 ps, 30.3 ps | s04 |
| clock gating | at least 90% of flops gated | 97.4% | s04 |
| SLVT share | at most 32% of cells | 1.3% | s04 |
| idle power | within 15% of full load | 22.7% at SS (17.5% at TT), routed: **open** | s04 |
| position-only power | within 35% of full load | 55.0% at SS (52.1% at TT), routed: **open** | s04 |
| static IR drop | within 3% per rail | 1.74% (11.0 mV) at SS | s04 |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC (56 of 276 windows) and LVS pass | r09, s04 |
| electrical | Liberty slew limit 0.32 ns | 27 data pins over at SS, worst 0.3428 ns: **open** | s04 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 27 checks pass, electrical (27 slews) and goals (test=wide 0.940 against 0.95) are open, and the rest have nothing to judge | s04 |

Open items are listed in `signoff/pending` and in the run records under
`runs/`. The second review's wide block (32-bit positions and 13 components
at width 10) reaches 0.940 against 0.95 and stays open
(doc/design_review.rst). Both power ratios are open and need RTL work on
the per-vertex path and the clock tree above the gates. Four clock-gate
enables are reached from `out_ready` and `reg_req` in the same cycle,
against the plan (doc/design_review.rst). The flow has no engineering-change
stage that has been shown to work, so the last slews stay open.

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
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDCs in `build/views` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/vsd.toml` and every own script (`make own-checks`) |
| `make clock-report` | insertion delay and skew of `clk` and `cfg_clk` at SS and FF, in `build/checks/clock_report_SS.rpt` and `clock_report_FF.rpt` (also part of `make own-checks`) |
| `make cases` | the bench cases, regenerated from the reference model |

Each flow stage keeps a hash of its inputs and reruns only when their
content changes. On 8 cores the flow takes about 25 minutes to global route;
detailed routing of this block takes most of an hour more.

The clock report (`scripts/clock_report.tcl`) times the routed database with
its SPEF at one corner per OpenROAD session, because OpenSTA mixes the clock
latencies of several loaded corners. For each clock it gives the late rise
arrival at the register clock pins as minimum, mean, maximum and skew, for
gated and ungated registers apart and for the macro clock pins. It then lists
the registers and clock gates on port paths by their offset from the mean
register arrival, which the port budgets count from. It passes no verdict on
the tree. On the r07 database at SS, `clk` reaches 16,396 registers between
298 and 395 ps, and a clock gate on a path from `out_ready` is clocked
122 ps ahead of the mean.
