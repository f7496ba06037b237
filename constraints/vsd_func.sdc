# vsd functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan is held off in this mode. The implementation flow sets VSD_SCAN_FREE to leave both
# controls free, so that the shift paths get hold repair from this same file. They are then
# timed below from the core clock, so that the clock gates' test pins are constrained too.
set scan_free [expr {[info exists ::env(VSD_SCAN_FREE)] && $::env(VSD_SCAN_FREE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Repair splits wide nets at this fanout. Left to slew alone, it drove a net of 96 loads from
# one BUFx10, whose routed wire then missed the slew limit.
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate at both corners.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Compressed stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 364 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 364 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Reference stream
set_input_delay {*}$core -max 409 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 409 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# Decoded output
set_input_delay {*}$core -max 364 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 364 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_last out_data[*]}]

# Scan chain ends
# The chains carry no traffic in this mode, and their ends keep the stream budget.
set_input_delay {*}$core -max 364 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# A free scan enable changes at the registers' mean clock arrival. Taken at the ideal edge, it
# would miss hold at every SE pin by the tree's insertion delay once the tree is built.
if {$scan_free} {
  set_input_delay {*}$core 0 [get_ports {scan_en scan_mode}]
  # The register-port flops head chain 0, so scan_in[0] reaches cfg_clk flops, and the core
  # clock's input delay would count as a crossing there (-78 ps in r14). Only the shift mode
  # loads those flops from scan_in, and its own constraints time that path.
  set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks cfg_clk]
}

# Register port
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$config -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Register port crossings
# The request and done levels cross through two-flop synchronizers, and address, write data and
# read data are held by the handshake while they cross. Every path between the two asynchronous
# clocks is therefore bounded to one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The flow keeps the hold checks: in the shift mode both clocks run from one tester edge, so the
# same paths, and chains that change clock through a lockup latch, need hold there (runs/s02).
if {!$scan_free} {
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# Resets
# Both resets are asynchronous and reach only the first stage of their own synchronizer. The
# arrival is taken at the pin, and the wire to that stage is bounded to one core period with no
# hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
