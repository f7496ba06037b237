# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r10)](runs/img/r10_route.png)

The design is **not signed off**. Two builds stand behind the figures below.

- **r10** is the last routed block, from the frozen RTL (fa94c73) with the
  flow of commit 3238a41. s05 signed it off as routed, and s07 after the
  ECO stage (one threshold-voltage swap, commit 96271f1). The hand-off views
  in `views/` were written from r10 before the ECO.
- **The current RTL** (merged at 5e25e9e) adds architectural clock gates, a
  ring of the newest vertices, row reads of the position bank and plane
  groups that carry two components, for the power targets and the wide
  block. Its bench, coverage and mutants pass in `.ci/run` on a clean clone
  of commit 069e509 (18 minutes on a loaded machine), and it has been taken to
  the clock tree only (r11, r13, r14), where power was judged. It has not
  been routed.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | +15.7 ps setup over both modes and every corner, extracted | r10, s05 |
| hold, SS and FF | no violation | -2.2 ps at FF on one scan input, both modes: **open** | s05, s07 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing | s05 |
| full-load throughput | at least 0.95 words per lane cycle | 0.992 | bench `test=full_load`, current RTL (.ci/run at 069e509) |
| wide block | at least 0.95 words per lane cycle | 0.9924 on the current RTL; 0.9399 on r10's | bench `test=wide`; s05 |
| position-only rate | one vertex per cycle | 1.016 vertices per cycle | bench `test=positions` |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | bench |
| outline | 2:1, north edge long, 54% at the floorplan | die 220.86 x 110.43 um, fixed at RTL freeze at 54.0%; the current RTL fills 55.7% of it | r10, r14 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | s05 |
| cells | about 50,000 placed | 45,935 synthesized (frozen RTL), 49,579 (current RTL) | r10, r11 |
| scan | full scan on 16 chains | 16 chains of 1,025 to 1,026 flops, 6 lockup latches; shift simulation passes on every chain | s05 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 29.5 ps, 25.1 ps | s05 |
| clock gating | at least 90% of flops gated | 97.4% (frozen RTL), 99.8% (current RTL, synthesis) | s05, r11 |
| SLVT share | at most 32% of cells | 1.5% | s05 |
| idle power | within 15% of full load | 22.3% routed on the frozen RTL; 11.7% on the current RTL after the tree, with placed wires, not yet routed | s05, r13 |
| position-only power | within 35% of full load | 54.8% routed on the frozen RTL; 47.7% on the current RTL after the tree (two of three attempts): **open** | s05, r13 |
| static IR drop | within 3% per rail | 1.72% (10.8 mV) at SS | s05 |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC (56 of 276 windows) and LVS pass | r10, s05 |
| electrical | Liberty slew limit 0.32 ns | no pin over after the ECO; 2 scan-enable pins over as routed (0.3313 ns, s05), 27 data pins in s04 | s07 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN on r10 after the ECO, not signed off: 25 checks pass, slack (the hold miss) and goals (the frozen RTL's wide block) are open | s07 |

Open items are listed in `signoff/pending` and in the run records under
`runs/`. The scripted ECO stage (`flow/eco.tcl`, `make eco`, part of
`make final`) first swaps cells to their same-footprint SLVT or RVT twins,
which keeps every wire. On r10 that cleared both slews in 1.6 minutes at 12
threads. The hold miss needs an RVT twin that r10, built without RVT, does
not have, and the ECO's routing round, which would add a buffer instead,
did not converge within an hour at 12 threads, so the flow keeps it off
(`VSD_ECO_ROUTE = 0`). The position-only ratio has had two of its three attempts (r11, r13) and misses by 13 points after the
tree. The idle ratio passes after the tree on the current RTL and has not
been measured routed. The committed views belong to r10, so a `make signoff`
of the current RTL rebuilds views that differ from them until they are
committed again from its routed block.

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
| `make eco`, `make eco-final` | the ECO stage on the routed database, in flow variant `eco`, and its final report and GDS (not yet converging on this block) |
| `make views` | GDS, abstract LEF, a late and an early Liberty at SS, TT and FF, netlist, SPEF and both stand-alone SDCs in `build/views`; `make views-copy` puts the LEF and Liberty into `views/` |
| `make signoff` | everything from a clean checkout, the views, then `signoff run signoff/vsd.toml` and every own script (`make own-checks`) |
| `make clock-report` | insertion delay and skew of `clk` and `cfg_clk` at SS and FF, in `build/checks/clock_report_SS.rpt` and `clock_report_FF.rpt` (also part of `make own-checks`) |
| `make cases` | the bench cases, regenerated from the reference model |

Each flow stage keeps a hash of its inputs, with paths taken relative to the
checkout, and reruns only when their content changes, so a checkout at
another path reuses the stages already built (s05 ran from such a checkout).
On 12 threads the flow takes about 40 minutes to global route, and detailed
routing of this block took 1 h 51 min and 25.9 GB in r10.

The clock report (`scripts/clock_report.tcl`) times the routed database with
its SPEF at one corner per OpenROAD session, because OpenSTA mixes the clock
latencies of several loaded corners. For each clock it gives the late rise
arrival at the register clock pins as minimum, mean, maximum and skew, for
gated and ungated registers apart and for the macro clock pins. It then lists
the registers and clock gates on port paths by their offset from the mean
register arrival, which the port budgets count from. It passes no verdict on
the tree. On r10 at SS, `clk` reaches 16,384 registers between 335.6 and
410.5 ps, and a clock gate on a path from `out_ready` is clocked 129 ps
ahead of the mean; the current RTL has no clock gate on a port path (r11).
