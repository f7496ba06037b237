# Shared setup of the hand-off view scripts

set script_dir [file dirname [file normalize [info script]]]
set repo_root [file dirname $script_dir]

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

proc required_setting {name} {
  set value [setting $name]
  if {$value eq ""} {
    fail "$name must be set"
  }
  return $value
}

set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7]
set corners {SS TT FF}

# Database
proc open_database {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  if {[catch {read_db $path} message]} {
    fail "cannot read the database $path: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$path holds no block"
  }
  return $block
}

# Liberty of one corner
# The block uses LVT, SLVT and RVT cells. The macros have a typical view only, which serves every
# corner.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {LVT SLVT RVT} {
    set found {}
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
      if {![string match *FAKE* $file] && ![string match *_250407* $file]} {
        lappend found $file
      }
    }
    if {[llength $found] != 5} {
      fail "expected five $vt $corner Liberty files under $platform/lib/NLDM, found [llength $found]"
    }
    lappend files {*}[lsort $found]
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_corner {corner {scene ""}} {
  foreach file [corner_libraries $corner] {
    if {$scene eq ""} {
      set status [catch {read_liberty $file} message]
    } else {
      set status [catch {read_liberty -corner $scene $file} message]
    }
    if {$status} {
      fail "cannot read $file: $message"
    }
  }
}

proc check_masters {block} {
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend missing [$master getName]
    }
  }
  if {[llength $missing]} {
    fail "no Liberty cell for [lsort -unique $missing]"
  }
}

# Parasitics
# Each corner takes the SPEF with -corner, since a read without it annotates the first corner only.
# A SPEF of another design reads without an error, so the annotation is counted before and after.
# Without a SPEF the wires are estimated from the placement, which serves trial runs only.
proc unannotated_drivers {} {
  sta::with_output_to_variable text {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no parasitic annotation summary"
  }
  return $count
}

proc read_parasitics {spef {scenes ""}} {
  global platform
  if {$spef eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    return "estimated from the placement"
  }
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  set before [unannotated_drivers]
  if {$scenes eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    foreach scene $scenes {
      set status [catch {read_spef -corner $scene $spef} message]
      if {$status} {
        break
      }
    }
  }
  if {$status} {
    fail "cannot read $spef: $message"
  }
  set after [unannotated_drivers]
  if {$after >= $before} {
    fail "$spef annotates no net of the database"
  }
  return "[file tail $spef], $after of $before drivers without parasitics"
}

# Constraint files of the mode
# make_views.sh takes them from the mode's sdc list in signoff/vsd.toml, in the order that
# sign-off reads them, as paths from the project's root.
proc mode_sdc_files {} {
  global repo_root
  set files {}
  foreach name [required_setting VSD_SDC_FILES] {
    set path [file join $repo_root $name]
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    lappend files $path
  }
  return $files
}

# The mode's constraints with the wires
# at_mean_arrival picks the register nearest the mean arrival at every corner, so the wires are
# read before the constraints. A port load set after the SPEF is timed without the port's net
# until the SPEF is read again, so it is read a second time.
proc read_mode_constraints {files spef scenes} {
  # The flow's variable frees the scan controls, which the hand-off must hold.
  if {[setting VSD_SCAN_FREE 0]} {
    fail "VSD_SCAN_FREE is set, so the functional mode would leave scan_en and scan_mode free"
  }
  puts "parasitics: [read_parasitics $spef $scenes]"
  set ::clock_tree_built 1
  foreach path $files {
    if {[catch {read_sdc $path} message]} {
      fail "cannot read $path: $message"
    }
  }
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}

# Lines of a written SDC, without those that match the pattern
proc filter_sdc {from to pattern} {
  set input [open $from r]
  set output [open $to w]
  while {[gets $input line] >= 0} {
    if {![regexp $pattern $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Worst setup and hold slack of each corner and path group, in ps
# A group keeps the paths of one capturing clock, or of one kind of exception (path delay for
# set_max_delay), so a bound that changes shows even where another group holds the worst slack.
proc slack_summary {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach side {max min} {
      set found 0
      foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
          continue
        }
        set ends [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group]]
        if {[llength $ends]} {
          lappend lines [list $scene $side $group [format %.3f [expr {[[lindex $ends 0] slack] * 1e12}]]]
          incr found
        }
      }
      if {!$found} {
        fail "no constrained path at $scene ($side)"
      }
    }
  }
  return $lines
}

proc write_lines {path header lines} {
  set output [open $path w]
  foreach line $header {
    puts $output $line
  }
  foreach line $lines {
    puts $output $line
  }
  close $output
}

# Port arcs as write_timing_model forms them: setup is data less capture latency plus the check,
# hold is capture latency less data plus the check, and an output's is its arrival. Each port is
# taken at 0 from the ideal edge of its clock.
proc port_arc {port direction side transition} {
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

proc port_arcs {ports} {
  set values {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      foreach transition {rise fall} {
        dict set values "$port $direction $side $transition" [port_arc $port $direction $side $transition]
      }
    }
  }
  return $values
}

proc zero_port_delays {ports port_clock} {
  foreach port $ports {
    if {![dict exists $port_clock $port]} {
      fail "the constraints give $port no clock"
    }
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock [dict get $port_clock $port] $object
    } else {
      set_output_delay 0 -clock [dict get $port_clock $port] $object
    }
  }
}

proc write_port_report {path title nominal derated} {
  set output [open $path w]
  puts $output "# port direction side transition nominal_ps derated_ps, $title"
  dict for {key value} $nominal {
    if {$value eq ""} {
      puts $output "$key - -"
    } else {
      puts $output [format "%s %.3f %.3f" $key $value [dict get $derated $key]]
    }
  }
  close $output
}
