# Shymkent-VSD, level vsd: sign-off configuration of the implementation
include = "signoff/vsd.limits.toml"
design = "design.json"
patience = 4

# The layout is that of the ECO stages, the netlist that of synthesis. -D results=... and -D eco=... point a
# working run at other flow variants.
[vars]
results = "build/flow/results/asap7/vsd/base"
eco = "build/flow/results/asap7/vsd/eco_check"

[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# kit macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# hand-off views that make views writes and views/ keeps, a late and an early Liberty model
# for each corner
[[rebuilt]]
committed = "views/vsd.lef"
built = "build/views/vsd.lef"

[[rebuilt]]
committed = "views/vsd_*.lib"
built = "build/views/vsd_*.lib"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsd_func.sdc", "constraints/vsd_func_scan.sdc"]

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
what = "constant_output"
names = ["reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "register bits that doc/interface.rst defines as reading 0 (STATUS bits 7:5 and every bit above 15)"

[[allow]]
what = "unread_input"
names = ["ref_data[26]", "ref_data[27]", "ref_data[28]", "ref_data[29]", "ref_data[30]", "ref_data[31]", "ref_data[32]", "ref_data[33]", "ref_data[34]", "ref_data[35]", "ref_data[36]", "ref_data[37]", "ref_data[38]", "ref_data[39]", "ref_data[40]", "ref_data[41]", "ref_data[42]", "ref_data[43]", "ref_data[44]", "ref_data[45]", "ref_data[46]", "ref_data[47]", "ref_data[48]", "ref_data[49]", "ref_data[50]", "ref_data[51]", "ref_data[52]", "ref_data[53]", "ref_data[54]", "ref_data[55]", "ref_data[56]", "ref_data[57]", "ref_data[58]", "ref_data[59]", "ref_data[60]", "ref_data[61]", "ref_data[62]", "ref_data[63]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reference-beat bits 63:26 and write-data bits above 4 that doc/interface.rst defines as ignored"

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

# registers that synthesis removes
[[retimed]]
registers = ["u_blk_buf.last_row[0][0]", "u_blk_buf.last_row[0][1]", "u_blk_buf.last_row[1][0]", "u_blk_buf.last_row[1][1]", "u_unpack.block_sizes[0]", "u_unpack.block_sizes[1]"]
reason = "a block has a multiple of four rows, so bits 1:0 of its last row are always 3 and synthesis ties them off; slot 0's size is always taken from the table at the header, so the block copy of it is never read and synthesis drops it"

# the short case of the wide run has to catch a block-buffer release one cycle late
[[fault]]
patch = "tests/cases/checks/late_release.patch"
fails = "bench:run/test=wide"
