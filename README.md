# Shymkent-VSD

Shymkent-VSD is the compressed vertex-attribute decoder that sits between a
shader core's attribute fetch unit and the vertex shader's input buffer. It
takes blocks of 32 vertices as bit planes on a 128-bit stream, rebuilds the
generic attributes with eight prefix lanes and the positions with a
parallelogram predictor over a 128-vertex history, and sends eight 32-bit
words a cycle on a 256-bit output. The block is built flat in ASAP7 at
1.1 GHz with seven SRAM macros, from hand-written SystemVerilog through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout (r20)](runs/img/r20_route.png)

A block buffer is released for output in the cycle of its last row write
(commits b3d5849 and f53727f), so a stream of short blocks leaves at one
beat per cycle where the interface specification (Rate) says it should.
The bench's short case, in the wide run, reads 1.0000 and fails below
0.95, and the sign-off fault `late_release`, which releases a cycle later,
must make that run fail. The hand-off SDC of each mode is resolved from
every constraint file that sign-off reads for that mode, and the read-back
check holds it to those files at SS, TT and FF.

Every layout, timing and power figure below comes from release 1.0's RTL
(design commit 9549114), which releases a buffer a cycle later. The last whole
sign-off is s12, on r19: release 1.0's routed block (r16) after the ECO
stage's routing round and the threshold-voltage stage. The flow of commit
15d9fe7 and later was built from a clean checkout as r20
(runs/r20_clean_run.rst), whose views are the ones in `views/` (commit
b63ca64) and whose four-check sign-off s13 passed lock, slack (setup
+8.5 ps, hold +0.8 ps) and clocks and found no pin over the slew limit;
r20's databases were lost with its machine before the whole sign-off ran.
The committed views are therefore of release 1.0's RTL, and their SDC was
resolved from the functional file alone. The layout of the current RTL is
r23 (runs/r23_buffer_release.rst): `make signoff` from a clean clone of
commit f53727f at 12 threads, which reached detailed routing and was
stopped in the ECO stage, since the whole run takes about 8 h here. No
figure below comes from r23 unless the row says so.

The ECO stage (`flow/eco.tcl`) moves the late port registers up their clock
branches, gives each clock net over the slew limit a BUFx12, splits each net
with a load within 10% of the slew limit on the extracted wires by a buffer
at the midpoint toward those loads (`flow/eco_slew.tcl`, since commit
b27e371: in r20, not in r19), repairs slew, setup and hold in both modes (371 hold buffers and 32 shift-mode hold cells
on r19), and then routes every signal net again from its global-route guide.
Routing only the changed nets stopped on DRT-1231 at untouched pins in r17
and r18, while this round routed with no violation in 1 h 55 min. The
threshold-voltage stage (`flow/eco_vt.tcl`) then works by same-footprint
swaps only: it keeps clock cells and always-clocked registers off SLVT and
mends hold within 2 ps. Release 1.0 (tag `v1.0`, design commit 9549114,
sign-off s10) holds r16's views and figures, in runs/r16_release.rst.

The design is **not signed off**. s12 gives SIGNOFF OPEN: every check of the
sign-off command passes or is N/A except electrical, where six pins on two
placement repair-buffer nets exceed the slew limit on r19. On r20, s13
found no such pin, and the slew row was taken out of `signoff/pending`; no
whole sign-off has yet run on the current flow or RTL. Of the project's own
checks, the position-only power ratio misses after three recorded attempts
and stands in `signoff/pending`. Scan shift, four-state simulation,
floorplan, gating, SLVT share and the idle ratio pass on r19. CI (`.ci/run`, with an empty HOME)
passed on the new machine on clean clones of commit 5fb2a9c (21 min 8 s,
while r21 was routing) and of commit e075c0b (24 min 25 s, exit 0, beside a
router run), the last commit that changes more than records and this file.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | setup +8.7 ps at SS, +172.6 ps at TT, +248.6 ps at FF, extracted, both modes (r19); worst +8.5 ps on r20 | s12, s13 |
| hold, SS and FF | no violation | +0.3 ps at FF, +8.3 ps at TT, +21.0 ps at SS, both modes (r19); worst +0.8 ps on r20 | s12, s13 |
| configuration clock | 200 MHz, asynchronous | met in sign-off timing | s12 |
| full-load throughput | at least 0.95 words per lane cycle | 1.0000 (0.9921 with release 1.0's RTL, s12) | bench `test=full_load`, commit 3fda1fe |
| wide block | at least 0.95 words per lane cycle | 1.0000 (0.9924 in s12) | bench `test=wide`, commit 3fda1fe |
| short blocks | one beat per cycle where the Rate conditions hold, at least 0.95 | 1.0000 on four-beat blocks (0.8899 with release 1.0's block buffers) | bench `test=wide`, short case, commit 3fda1fe |
| position-only rate | one vertex per cycle | 1.0159 vertices per cycle | bench `test=positions`, commit 3fda1fe and s12 |
| position latency | at most 6 cycles | assertion in `vsd_pos_pred` holds in every bench run | commit 3fda1fe and s12 |
| outline | 2:1, north edge long, 54% at the floorplan | die 220.86 x 110.43 um, fixed at RTL freeze at 54.0%; this RTL fills 55.7% of it, 66.5% after the tree, repair and the ECO | r19, s12 |
| pins | in_, ref_, out_ north on M5/M7; the rest west | check_floorplan passes | r19 |
| cells | about 50,000 placed | 49,572 synthesized, 59,144 placed with tree, repair, hold and ECO cells | s12 |
| scan | full scan on 16 chains | 16 chains of 1,033 and 1,034 flops, 4 lockup latches; shift simulation passes on every chain | r19 |
| clock tree | clock-pin slew at most 60 ps at TT, port registers within 5% of the period | 47.9 ps; port skew 38.0 ps at SS (limit 45.5 ps) | s12 |
| clock gating | at least 90% of flops gated | 99.1% | r19 |
| SLVT share | at most 32% of cells | 2.6% (1,553 cells), none on the clock | r19 |
| idle power | within 15% of full load | 12.0% at SS (TT 8.2%), routed | r19 |
| position-only power | within 35% of full load | 48.6% at SS (TT 46.3%), routed; best 43.5% after the tree on the third attempt's RTL (r15, not routed): **open** | r19, r15 |
| static IR drop | within 3% per rail | 1.67% (10.5 mV) at SS | s12 |
| routing, DRC, LVS | clean | router 0 violations; routing, DRC and LVS pass | r19, s12 |
| electrical | Liberty slew limit 0.32 ns | r19: six pins on two repair-buffer nets, worst 0.3664 ns at SS; r20 with the ECO's slew split: no pin over the limit | s12, s13 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN, not signed off | s12 |

Open items are listed in `signoff/pending` and runs/r19_full_reroute.rst.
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
