# Port timing of the flat routed block at one corner, in the terms of a timing model's arcs

source [file join [file dirname [file normalize [info script]]] view_common.tcl]

set odb_path [required_setting VSD_ODB]
set spef_path [setting VSD_SPEF]
set corner [required_setting VSD_CORNER]
set views [required_setting VSD_VIEWS]
set report_path [required_setting VSD_REPORT]
if {$corner ni $corners} {
  fail "VSD_CORNER must be one of $corners, not '$corner'"
}
set sdc_path [file join $views vsd_func_model.sdc]
if {![file readable $sdc_path]} {
  fail "cannot read $sdc_path"
}

# Design
set block [open_database $odb_path]
read_corner $corner
check_masters $block

# Ports and their clocks as the timing model relates them
# The model relates a port to the clock of the registers that it reaches, which for a scan input
# can be cfg_clk where the constraints give clk. Resets are bounded by set_max_delay rather than
# checked against a clock, so they keep the model's own arcs.
set model_path [file join $views timing_model_$corner.lib]
if {[catch {exec python3 [file join $script_dir liberty_arcs.py] related --lib $model_path} text]} {
  fail "no port clocks from $model_path: $text"
}
set port_clock [dict create]
foreach line [split $text \n] {
  lassign $line port clock
  if {$port ni {rst_n cfg_rst_n}} {
    dict set port_clock $port $clock
  }
}
set ports [lsort -dictionary [dict keys $port_clock]]

# Constraints
# The model is written with every port at 0 from the ideal clock edge, so the budgets and their
# reference pins are left out here.
set input [open $sdc_path r]
set lines [split [read $input] \n]
close $input
set flat_sdc [file join $views flat_$corner.sdc]
filter_sdc $sdc_path $flat_sdc {^set_(input|output)_delay }
set ::clock_tree_built 1
if {[catch {read_sdc $flat_sdc} message]} {
  fail "cannot read $flat_sdc: $message"
}
zero_port_delays $ports $port_clock
puts "parasitics: [read_parasitics $spef_path]"

# Nominal, as write_timing_model times the block, and with the constraints' derates
unset_timing_derate
set nominal [port_arcs $ports]
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
set derated [port_arcs $ports]
write_port_report $report_path "flat at $corner ([file tail $odb_path])" $nominal $derated
puts "wrote $report_path"
