# vsd scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks in phase at 100 MHz, so a chain that changes clock through a
# lockup latch is timed as one domain and the crossings need no exception here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds both controls high, so every scan flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate at both corners.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Scan chain ends
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Stream ports
# They carry no traffic in shift, and keep their functional budgets against the slower clock.
set_input_delay {*}$core -max 364 [get_ports {in_valid in_data[*] out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*] out_ready}]
set_input_delay {*}$core -max 409 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 364 [get_ports {in_ready out_valid out_last out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_valid out_last out_data[*]}]
set_output_delay {*}$core -max 409 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# Register port
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$config -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Resets
# Both resets are asynchronous and reach only the first stage of their own synchronizer. The
# arrival is taken at the pin, and the wire to that stage is bounded to one core period with no
# hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
