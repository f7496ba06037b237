# Clock insertion delay and skew at the registers, one corner per session

source [file join [file dirname [file normalize [info script]]] clock_paths.tcl]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Report lines, printed now and written to VSD_REPORT at the end
set lines {}
proc report {line} {
  global lines
  puts $line
  lappend lines $line
}

# Inputs
set odb_path [setting VSD_ODB]
if {$odb_path eq ""} {
  fail "VSD_ODB must name a routed or placed database"
}
set spef_path [setting VSD_SPEF]
set corner [setting VSD_CORNER]
if {$corner ni {SS FF}} {
  fail "VSD_CORNER must be SS or FF, not '$corner'"
}
set sdc_path [setting VSD_SDC [file join $repo_root constraints/vsd_func.sdc]]
set report_path [setting VSD_REPORT]
foreach path [list $odb_path $spef_path $sdc_path] {
  if {$path ne "" && ![file readable $path]} {
    fail "cannot read $path"
  }
}
if {$report_path ne ""} {
  file delete $report_path
}
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7]

# Database
if {[catch {read_db $odb_path} message]} {
  fail "cannot read the database $odb_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_path holds no block"
}

# Liberty of the corner
# Only the flavours that the netlist uses are read, five files each. The macros have a typical
# view only, which serves both corners.
set flavours {}
set masters {}
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
    dict set flavours $suffix 1
  }
  if {![is_physical_only $master]} {
    dict set masters [$master getName] 1
  }
  if {[$master isBlock]} {
    lappend macro_insts $inst
  }
}
if {[dict size $flavours] == 0} {
  fail "no ASAP7 standard cell in $odb_path"
}
set libraries {}
set vts {}
foreach suffix [dict keys $flavours] {
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  lappend vts $vt
  set found {}
  foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $file] && ![string match *_250407* $file]} {
      lappend found $file
    }
  }
  if {[llength $found] != 5} {
    fail "expected five $vt $corner Liberty files under $platform/lib/NLDM, found [llength $found]"
  }
  lappend libraries {*}[lsort $found]
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach file $libraries {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    fail "no Liberty cell for $name at $corner"
  }
}

# Constraints
# The SDC propagates its clocks only once it is told that the tree is built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  fail "cannot read $sdc_path: $message"
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc_path defines no clock"
}
foreach clock $clocks {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal after reading $sdc_path"
  }
}

# Parasitics
# The SDC comes first, because a load set after read_spef is timed without the net's parasitics.
# A SPEF of another design reads without an error, so the annotation is counted before and after.
proc unannotated_drivers {} {
  sta::with_output_to_variable text {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no parasitic annotation summary"
  }
  return $count
}

if {$spef_path ne ""} {
  set before [unannotated_drivers]
  if {[catch {read_spef $spef_path} message]} {
    fail "cannot read $spef_path: $message"
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    fail "$spef_path annotates no net of the database"
  }
  set wires "$spef_path ($after of $before drivers without parasitics)"
} else {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed, so wires cannot be estimated"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement with $platform/setRC.tcl"
}

report "database:    $odb_path"
report "parasitics:  $wires"
report "corner:      $corner ([join $vts " and "] cells, typical macro views)"
report "constraints: $sdc_path"
report "Arrivals are late rise arrivals of the propagated clock at the pin, with the derates of the"
report "constraints, in ps."

# Arrival statistics of a list of {pin arrival} pairs
proc summary {label entries} {
  set count [llength $entries]
  if {$count == 0} {
    return [format "  %-22s %7d" $label 0]
  }
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "  %-22s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# Register and macro clock pins by clock
foreach clock $clocks {
  set name [get_name $clock]
  set registers {}
  set gated {}
  set ungated {}
  set macros {}
  set missing 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_gate $master]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    set entry [list [get_full_name $pin] $arrival]
    lappend registers $entry
    if {[lindex [trace_clock [sta::sta_to_db_pin $pin]] 0] eq "gated"} {
      lappend gated $entry
    } else {
      lappend ungated $entry
    }
  }
  foreach inst $macro_insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {$name ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
        continue
      }
      set arrival [late_arrival $pin]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      lappend macros [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $registers] == 0} {
    fail "clock $name reaches no register clock pin"
  }
  set values [lmap entry $registers {lindex $entry 1}]
  set mean_arrival($name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  report ""
  report "Clock $name"
  report [format "  %-22s %7s %9s %9s %9s %9s" pins count min mean max skew]
  report [summary "registers" $registers]
  report [summary "  behind a clock gate" $gated]
  report [summary "  ungated" $ungated]
  report [summary "macros" $macros]
  if {$missing > 0} {
    report "  $missing clock pins of $name have no arrival and are left out"
  }
}

# Registers that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isBlock] && ![is_clock_gate $master] && [llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
report ""
report "register clock pins reached by no clock: $unclocked"

# Registers on port paths
# A path from a register starts at its output pin, so the clock pin is looked up on the cell.
# Paths under set_max_delay (resets and crossings) ignore clock latency, so they are left out.
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  fail "no clock pin on the cell of [get_full_name $pin]"
}

set port_entries {}
set input_ends [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 32 -unique_paths_to_endpoint]
foreach end $input_ends {
  if {[$end is_path_delay]} {
    continue
  }
  set port [get_property $end startpoint]
  set clock [get_property $end startpoint_clock]
  set pin [get_property $end endpoint_clock_pin]
  if {$clock eq "NULL" || $clock eq "" || $pin eq "NULL" || $pin eq ""} {
    continue
  }
  lappend port_entries [list [get_name $clock] [get_full_name $port] $pin]
}
set output_ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 32 -unique_paths_to_endpoint]
foreach end $output_ends {
  if {[$end is_path_delay]} {
    continue
  }
  set pin [get_property $end startpoint]
  set clock [get_property $end endpoint_clock]
  if {$clock eq "NULL" || $clock eq "" || [get_property $pin is_port]} {
    continue
  }
  lappend port_entries [list [get_name $clock] [get_full_name [get_property $end endpoint]] [clock_pin_of $pin]]
}

report ""
report "Registers on paths to and from ports, against the mean register arrival of their clock. Paths"
report "under set_max_delay are left out."
foreach clock $clocks {
  set name [get_name $clock]
  set deviations {}
  set ports {}
  set seen {}
  set gates 0
  foreach entry $port_entries {
    lassign $entry port_clock port pin
    if {$port_clock ne $name} {
      continue
    }
    dict set ports $port 1
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      fail "port register $pin_name of $name has no clock arrival"
    }
    if {[is_clock_gate [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]]} {
      incr gates
      set port "$port, clock gate"
    }
    lappend deviations [list [expr {$arrival - $mean_arrival($name)}] $pin_name $port]
  }
  if {[llength $deviations] == 0} {
    fail "no register on a port path of clock $name"
  }
  set by_value [lsort -real -index 0 $deviations]
  set early [lindex $by_value 0]
  set late [lindex $by_value end]
  report ""
  report "Port registers of $name, mean register arrival [format %.1f $mean_arrival($name)]"
  report [format "  %d registers and %d clock gates on paths of %d ports" \
    [expr {[llength $deviations] - $gates}] $gates [dict size $ports]]
  report [format "  worst early %+8.1f  %s (%s)" {*}$early]
  report [format "  worst late  %+8.1f  %s (%s)" {*}$late]
  report "  largest deviations:"
  set largest [lsort -real -decreasing -index 0 [lmap entry $deviations {
    list [expr {abs([lindex $entry 0])}] {*}$entry
  }]]
  foreach entry [lrange $largest 0 9] {
    report [format "    %+8.1f  %s (%s)" {*}[lrange $entry 1 end]]
  }
}

if {$report_path ne ""} {
  file mkdir [file dirname $report_path]
  set channel [open $report_path w]
  puts $channel [join $lines \n]
  close $channel
  puts "written to $report_path"
}
