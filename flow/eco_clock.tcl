# Clock tree edits on the routed block, sourced by eco.tcl after incremental global routing starts

# The tree builder balanced each gated branch with a chain of delay buffers, and the port
# registers of the input, reference and output streams came out 65 to 95 ps after the mean
# register arrival (s10 on r16), where the specification allows 5% of the period. We move the
# clock input of a branch that holds late port registers up its own chain, never across a clock
# gate, and remove the buffers that are left without loads. Hold repair then covers the paths
# that start in the moved branches.

# Clock cells
proc eco_is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}
proc eco_is_gate {master} {
  return [regexp {^ICG} [$master getName]]
}
proc eco_clock_input {inst} {
  set master [$inst getMaster]
  if {[eco_is_gate $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return [$inst findITerm A]
  }
  return NULL
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_arrival {iterm} {
  return [get_property [eco_sta_pin $iterm] arrival_max_rise]
}

# Clock path of a pin, upward: each step is the input pin, the net it sits on and the arrival
# at that net's driver. The walk stops at a port or at any cell that is no buffer or gate.
proc eco_clock_path {iterm} {
  set steps {}
  while {1} {
    set net [$iterm getNet]
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      lappend steps [list $iterm $net "" ""]
      return $steps
    }
    lappend steps [list $iterm $net $driver [eco_arrival $driver]]
    set iterm [eco_clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      return $steps
    }
  }
}

# Registers and macros below a clock pin
proc eco_sinks {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[eco_is_flop $master] || [$master isBlock]} {
    return [list $iterm]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks {*}[eco_sinks $load]
      }
    }
  }
  return $sinks
}

# Port registers of a clock and the mean arrival at its registers
# A path under set_max_delay ignores clock latency, so it is left out, as sign-off does.
proc eco_port_registers {clock_name held} {
  foreach clock [all_clocks] {
    lappend held {*}[lmap source [get_property $clock sources] { get_name $source }]
  }
  set inputs [lmap port [all_inputs] {
    if {[get_name $port] in $held} continue
    set port
  }]
  set registers {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {![$end is_path_delay] && [get_name [get_property $end endpoint_clock]] eq $clock_name} {
      dict set registers [get_full_name [get_property $end endpoint_clock_pin]] \
        [get_property $end endpoint_clock_pin]
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {[$end is_path_delay] || [get_name [get_property $end startpoint_clock]] ne $clock_name} {
      continue
    }
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_register_clock]} {
        dict set registers [get_full_name $pin] $pin
      }
    }
  }
  return $registers
}
proc eco_mean_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[eco_is_flop $master]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc eco_deviations {registers mean} {
  set deviations {}
  dict for {name pin} $registers {
    dict set deviations $name [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return $deviations
}

# Port register moves
# For each late port register, every pin on its clock path may move to a net further up, as
# long as no clock gate lies between, the new driver is within reach and every port register
# below the pin lands inside the band. The move with the fewest registers below it wins.
proc eco_port_skew {clock_name held late band centre reach} {
  set block [ord::get_db_block]
  set registers [eco_port_registers $clock_name $held]
  set mean [eco_mean_arrival $clock_name]
  set deviations [eco_deviations $registers $mean]
  set worst [tcl::mathfunc::max {*}[dict values $deviations]]
  puts [format "ECO: clock %s, mean register arrival %.1f ps, %d port registers, latest %+.1f ps" \
    $clock_name $mean [dict size $deviations] $worst]
  set done {}
  set moves {}
  foreach name [lsort [dict keys $deviations]] {
    if {[dict get $deviations $name] <= $late || [dict exists $done $name]} {
      continue
    }
    set path [eco_clock_path [sta::sta_to_db_pin [dict get $registers $name]]]
    set best ""
    for {set low 1} {$low < [llength $path] - 1} {incr low} {
      lassign [lindex $path $low] pin net driver arrival
      set sinks [eco_sinks $pin]
      set names [lmap sink $sinks { get_full_name [eco_sta_pin $sink] }]
      set ports [lmap sink_name $names {
        if {![dict exists $deviations $sink_name]} continue
        dict get $deviations $sink_name
      }]
      if {[llength [lmap sink_name $names { if {![dict exists $done $sink_name]} continue; set sink_name }]]} {
        continue
      }
      set pin_arrival [eco_arrival $pin]
      lassign [[$pin getInst] getLocation] x y
      for {set high [expr {$low + 1}]} {$high < [llength $path]} {incr high} {
        lassign [lindex $path [expr {$high - 1}]] - - below_driver
        if {[eco_is_gate [[$below_driver getInst] getMaster]]} {
          break
        }
        lassign [lindex $path $high] - new_net new_driver new_arrival
        if {$new_driver eq ""} {
          break
        }
        set shift [expr {$pin_arrival - $new_arrival}]
        lassign [[$new_driver getInst] getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
        set after [lmap value $ports { expr {$value - $shift} }]
        set spread [tcl::mathfunc::max {*}[lmap value $after { expr {abs($value - $centre)} }]]
        set outside [tcl::mathfunc::max {*}[lmap value $after { expr {abs($value)} }]]
        if {$outside > $band || $distance > $reach} {
          continue
        }
        set cost [list [llength $sinks] $spread]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
            || ([lindex $cost 0] == [lindex $best 0 0] && $spread < [lindex $best 0 1])} {
          set bypassed [lmap step [lrange $path $low [expr {$high - 1}]] {
            [lindex $step 2] getInst
          }]
          set best [list $cost $pin $new_net $shift $names $distance $bypassed]
        }
      }
    }
    if {$best eq ""} {
      puts [format "ECO: no move for %s at %+.1f ps" $name [dict get $deviations $name]]
      continue
    }
    lassign $best cost pin new_net shift names distance bypassed
    foreach sink_name $names {
      dict set done $sink_name 1
    }
    lappend moves [list $pin $new_net $shift [llength $names] $distance $bypassed]
  }

  # Moves, then the buffers left without loads
  foreach move $moves {
    lassign $move pin new_net shift count distance
    set old_net [$pin getNet]
    puts [format "ECO: clock pin %s/%s from %s to %s, %.1f ps earlier, %d sinks, %.1f um" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [$old_net getName] [$new_net getName] \
      $shift $count $distance]
    $pin disconnect
    $pin connect $new_net
  }
  set candidates {}
  set removed_names {}
  foreach move $moves {
    lappend candidates {*}[lmap inst [lindex $move 5] { $inst getName }]
  }
  set removed 0
  set progress 1
  while {$progress} {
    set progress 0
    foreach name $candidates {
      if {[dict exists $removed_names $name]} {
        continue
      }
      set inst [$block findInst $name]
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        dict set removed_names $name 1
        puts "ECO: removing $name, which drives nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set progress 1
      }
    }
  }

  set mean [eco_mean_arrival $clock_name]
  set deviations [eco_deviations $registers $mean]
  set values [dict values $deviations]
  puts [format "ECO: clock %s after %d moves and %d buffers removed: mean %.1f ps, port registers %+.1f to %+.1f ps" \
    $clock_name [llength $moves] $removed $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
  return [llength $moves]
}

# Clock pins over the slew limit
# A driver smaller than BUFx12 takes BUFx12. A net that is still over gets a new BUFx12 at the
# centre of its registers and macros, so that buffers further down keep the old driver.
proc eco_clock_slew {limit} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 2} {incr round} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max_rise] > $limit} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets]} {
      break
    }
    dict for {name net} $nets {
      set driver [eco_net_driver $net]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regsub {^BUFx(4|8)_} $master BUFx12_ larger]} {
        puts "ECO: clock driver [$inst getName] $master to $larger for [$net getName]"
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr count
        continue
      }
      set loads {}
      set x 0
      set y 0
      foreach iterm [$net getITerms] {
        set load_master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([eco_is_flop $load_master] || [$load_master isBlock])} {
          lappend loads [eco_sta_pin $iterm]
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
      }
      set location [list [expr {$x / [llength $loads] / 1000.0}] [expr {$y / [llength $loads] / 1000.0}]]
      puts "ECO: new clock buffer eco_clkbuf_$count for [llength $loads] sinks of [$net getName] at $location"
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0] \
        -net [get_nets [$net getName]] -load_pins $loads -location $location \
        -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
      incr count
    }
  }
  return $count
}
