# Constraints, macros and supplies after global placement (VSD_ODB and VSD_SDC select the inputs)

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/vsd/base
set odb_file [expr {[info exists ::env(VSD_ODB)] ? $::env(VSD_ODB) : "$results/3_3_place_gp.odb"}]
set sdc_file [expr {[info exists ::env(VSD_SDC)] ? $::env(VSD_SDC) : "$root/constraints/vsd_func.sdc"}]

set failures 0
proc rule {name passed detail} {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc evaluate {name body} {
  if { [catch {uplevel 1 $body} message] } {
    rule $name 0 "not evaluated ($message)"
  }
}

# Slow corner views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# RVT comes in after the tree only, but repair may place it earlier too.
foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] \
               [lsort [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] \
               [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]] \
               $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# Constraints
# Every message of a get_* command that finds nothing, and any error, fails the rule.
evaluate sdc_names {
  utl::redirectStringBegin
  set read_error [catch {read_sdc $sdc_file} message]
  set log [utl::redirectStringEnd]
  set unmatched {}
  foreach line [split $log "\n"] {
    if { [regexp {STA-\d+} $line] && [regexp -nocase {not found|matched no|no .* match|does not match} $line] } {
      lappend unmatched [string trim $line]
    }
  }
  if { $read_error } {
    lappend unmatched "read_sdc: $message"
  }
  rule sdc_names [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] problems, such as [lindex $unmatched 0]" : "[file tail $sdc_file] read, every name matched"}]
}

# OpenSTA passes no rising edge through an ICG whose test pin is held at 1, which would leave
# every gated register untimed in shift mode. There the gates' own test pins are held at 0
# instead, so the timer propagates the clock through them while the flops still shift.
set shift [string match *shift* [file tail $sdc_file]]
if { $shift } {
  # Gate names carry escaped brackets, so the pins are found from the cells rather than by name.
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if { [llength $gates] } {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

evaluate constrained {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set problems {}
  set kind ""
  foreach line [split $log "\n"] {
    if { [regexp {There (?:are|is) (\d+) (.*)\.} $line -> count kind] } {
      continue
    }
    set item [string trim $line]
    if { $item ne "" && ![string match {\[*} $item] } {
      lappend problems "$kind: $item"
    }
  }
  rule constrained [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems, such as [lrange $problems 0 3]" : "no unconstrained endpoint, unclocked register or loop"}]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# A macro is on grid when its origin is on the manufacturing grid and its M4 pins are on the M4
# tracks, as place_macro leaves them.
evaluate macro_positions {
  set grid [[$block getTech] getManufacturingGrid]
  set tracks [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend bad "$name is [$inst getPlacementStatus]"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend bad "$name off the [expr {double($grid) / $dbu}] um grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$inst getOrient] in {R0 MY MX R180} && (([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step } {
        incr off_track
      }
    }
    if { $off_track } {
      lappend bad "$name has $off_track pins off the M4 tracks"
    }
    if { [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax] } {
      lappend bad "$name outside the core"
    }
    foreach other $macros {
      if { $other ne $inst && [string compare $name [$other getName]] < 0 } {
        set other_box [$other getBBox]
        if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
             [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
          lappend bad "$name overlaps [$other getName]"
        }
      }
    }
  }
  rule macro_positions [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "[llength $macros] macros fixed, on grid, inside the core, apart"}]
}

# Supplies
# Every supply pin must be on VDD or VSS, and the grid must reach each macro. Standard cells are
# not on their rows before detailed placement, so the grid check counts only macros here.
evaluate supply_pins {
  set open {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        continue
      }
      incr count
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  rule supply_pins [expr {![llength $open] && $count > 0}] \
    [expr {[llength $open] ? "[llength $open] open, such as [lrange $open 0 3]" : "$count supply pins on VDD and VSS"}]
}

evaluate macro_supply {
  set open {}
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    catch {check_power_grid -net $net}
    set log [utl::redirectStringEnd]
    foreach line [split $log "\n"] {
      if { [regexp {Unconnected instance (\S+)/} $line -> name] } {
        foreach macro $macros {
          if { [$macro getName] eq $name } {
            lappend open "$name/$net"
          }
        }
      }
    }
    set bterm [$block findBTerm $net]
    if { $bterm eq "NULL" || ![llength [$bterm getBPins]] } {
      lappend open "$net has no block pin"
    }
  }
  rule macro_supply [expr {![llength $open]}] \
    [expr {[llength $open] ? [join [lsort -unique $open] ", "] : "VDD and VSS reach every macro and have block pins"}]
}

puts "check_gpl: $failures failed"
if { $failures } {
  exit 1
}
