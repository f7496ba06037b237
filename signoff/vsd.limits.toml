# Shymkent-VSD, level vsd: the specification's limits

kind = "block"
kit = "asap7"

# ceiling, twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner, as the targets are stated
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_64x256 = 6.0

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# port budgets, scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained full-load throughput, one word per lane per cycle at peak
[[goal]]
figure = "bench_words_per_lane_cycle"
min = 0.95

# outline fixed at RTL freeze: die 220.86 x 110.43 um (core 216.54 x 106.11 um at 54%, 2:1)
[[goal]]
figure = "die_area_um2"
max = 24390.0
