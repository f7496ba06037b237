# Shymkent-VSD, level vsd: sign-off configuration of the implementation
include = "signoff/vsd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/vsd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vsd/base/6_final.odb"
gds = "build/flow/results/asap7/vsd/base/6_final.gds"

# kit macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsd_shift.sdc"]

# port drivers and loads, as doc/interface.rst states them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# In the functional mode the scan chain ends keep the stream budget, as the SDC gives it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# In shift mode the functional ports keep their budgets of the functional mode, or tighter.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL and the synthesized netlist have the scan ports unconnected"

# power at the slow corner on the full-load workload
[power]
mode = "func"
workload = "test=full_load"

# the rate that doc/interface.rst states for the second review's block
[[goal]]
figure = "bench_wide_words_per_lane_cycle"
min = 0.95

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test mode is held by case analysis in the shift mode only; no clock is muxed and no reset is bypassed, so no cell reads it"

# clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asynchronous at the pin, through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the register-port reset, asynchronous at the pin, through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q*"]
reason = "four-phase request level from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done*"]
reason = "acknowledge level from clk back into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_*"]
reason = "write flag, address and data are held from the request's rise until the acknowledge, and used only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata*"]
reason = "read data is held while the acknowledge crosses and is loaded into reg_rdata's flops on the synchronized acknowledge's rise"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n", "u_regs.*"]
reason = "in shift mode the chains pass between the two clocks through lockup latches and the resets are held inactive; the shift is tested by scripts/scan_shift.sh"
