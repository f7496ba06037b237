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

# A few ports of each interface
set ports {
  in_valid in_data[0] in_data[127] in_ready
  ref_valid ref_data[0] ref_data[25] ref_ready
  out_ready out_valid out_last out_data[0] out_data[255]
  reg_req reg_write reg_addr[5] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[15]
}

# Design
set block [open_database $odb_path]
read_corner $corner
check_masters $block

# Constraints
# The model is written with every port delay at 0 from the ideal clock edge, so the budgets and
# their reference pins are left out here and each port gets that delay from its own clock.
set input [open $sdc_path r]
set lines [split [read $input] \n]
close $input
set port_clock [dict create]
foreach line $lines {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clock $port $clock
  }
}
set flat_sdc [file join $views flat_$corner.sdc]
filter_sdc $sdc_path $flat_sdc {^set_(input|output)_delay }
set ::clock_tree_built 1
if {[catch {read_sdc $flat_sdc} message]} {
  fail "cannot read $flat_sdc: $message"
}
foreach port $ports {
  if {![dict exists $port_clock $port]} {
    fail "$sdc_path gives $port no clock"
  }
  set clock [dict get $port_clock $port]
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}
puts "parasitics: [read_parasitics $spef_path]"

# Arcs as write_timing_model forms them: setup is data less capture latency plus the check,
# hold is capture latency less data plus the check, and an output's is its arrival.
proc arc {port direction side transition} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set data [$end data_arrival_time]
  if {$direction eq "output"} {
    return [expr {$data * 1e12}]
  }
  set latency [$end target_clk_delay]
  set margin [$end margin]
  if {$side eq "max"} {
    return [expr {($data - $latency + $margin) * 1e12}]
  }
  return [expr {($latency - $data + $margin) * 1e12}]
}

proc measure {ports} {
  set values {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      foreach transition {rise fall} {
        dict set values "$port $side $transition" [arc $port $direction $side $transition]
      }
    }
  }
  return $values
}

# Nominal, as the model is written, and with the constraints' derates
unset_timing_derate
set nominal [measure $ports]
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
set derated [measure $ports]

set output [open $report_path w]
puts $output "# port side transition nominal_ps derated_ps ($corner, [file tail $odb_path])"
dict for {key value} $nominal {
  set with_derates [dict get $derated $key]
  if {$value eq ""} {
    puts $output "$key - -"
  } else {
    puts $output [format "%s %.3f %.3f" $key $value $with_derates]
  }
}
close $output
puts "wrote $report_path"
