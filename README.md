# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![placement, flops coloured by unit](runs/img/r02_place_units.png)

The design is **not signed off**. The table gives each target with the
figure measured so far, the run that made it and the commit it comes from.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1.1 GHz (909 ps) | +77.5 ps setup slack after placement, ideal clocks | r02, commit d5a6b0f |
| configuration clock | 200 MHz, asynchronous | met after placement (minimum period 2.72 ns) | r01 |
| full-load throughput | at least 0.95 words per lane cycle | 0.992 | bench `test=full_load`, commit 3e685d3 |
| position-only rate | one vertex per cycle | 1.016 vertices per cycle over the output window | bench `test=positions`, commit 3e685d3 |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | bench, commit 3e685d3 |
| outline | 2:1, north edge long, 54% at the floorplan | die 219.24 x 109.62 um, core 214.92 x 105.30 um, 53.8% | r02 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes these rules | r02 |
| cells | about 50,000 placed | 43,689 placed before the clock tree (and 3,743 taps) | r02 |
| clock gating | at least 90% of flops gated | 97.3% of 16,427 flops | r02 |
| SLVT share | at most 32% of cells | 0% | r02 |
| idle and position-only power | within 15% and 35% of full load | not yet measured | |
| static IR drop | within 3% per rail | not yet measured | |
| signoff | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the layout checks have not run | |

Open items are listed in `signoff/pending` and in the run records under
`runs/`. The second review's wide block (32-bit positions and 13 components
at width 10) reaches 0.940 against 0.95 and stays open
(doc/design_review.rst).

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

`make place` builds the placed database from a clean checkout into
`build/flow` (a link to a cache folder works).
