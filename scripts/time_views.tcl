# Port timing of the Liberty model in a one-instance top level, as an integrator reads it

source [file join [file dirname [file normalize [info script]]] view_common.tcl]

set corner [required_setting VSD_CORNER]
set views [required_setting VSD_VIEWS]
set report_path [required_setting VSD_REPORT]
set lib_path [setting VSD_LIB [file join $views vsd_$corner.lib]]
set early_path [setting VSD_EARLY_LIB [file join $views vsd_${corner}_early.lib]]
set flat_path [required_setting VSD_FLAT]
set sdc_path [file join $views vsd_func_model.sdc]
foreach path [list $lib_path $early_path $flat_path $sdc_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Top level
set top_path [file join $views vsd_top_$corner.v]
if {[catch {exec python3 [file join $script_dir liberty_arcs.py] wrapper --lib $lib_path --out $top_path} message]} {
  fail "no top level from $lib_path: $message"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [file join $views vsd.lef]
# The early model differs in its clock-to-output arcs only, which early analysis takes from it.
if {[catch {read_liberty -max $lib_path} message]} {
  fail "cannot read $lib_path: $message"
}
if {[catch {read_liberty -min $early_path} message]} {
  fail "cannot read $early_path: $message"
}
read_verilog $top_path
link_design vsd_top

# Constraints
# The block's clocks, uncertainty and loads, and each port at 0 from the ideal edge of the clock
# that the model relates it to.
set input [open $sdc_path r]
set lines [split [read $input] \n]
close $input
foreach line $lines {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
    eval $line
  }
}
if {[catch {exec python3 [file join $script_dir liberty_arcs.py] related --lib $lib_path} text]} {
  fail "no port clocks from $lib_path: $text"
}
set port_clock [dict create]
foreach line [split $text \n] {
  dict set port_clock {*}$line
}

# A few ports of each interface, or every port of the flat report
set ports {
  in_valid in_data[0] in_data[127] in_ready
  ref_valid ref_data[0] ref_data[25] ref_ready
  out_ready out_valid out_last out_data[0] out_data[255]
  reg_req reg_write reg_addr[5] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[15]
}
if {[setting VSD_PORTS] eq "all"} {
  set ports {}
  set input [open $flat_path r]
  while {[gets $input line] >= 0} {
    if {![string match "#*" $line] && [lindex $line 0] ni $ports} {
      lappend ports [lindex $line 0]
    }
  }
  close $input
}
zero_port_delays $ports $port_clock

# Without derates, then with the block's 5% on the top level's cells, the model among them
set nominal [port_arcs $ports]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set derated [port_arcs $ports]
write_port_report $report_path "[file tail $lib_path] in a top level" $nominal $derated
puts "wrote $report_path"
