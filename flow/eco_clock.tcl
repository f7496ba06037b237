# Clock tree edits on the routed block, sourced by eco.tcl after incremental global routing starts

# The tree builder balanced each gated branch with a chain of delay buffers, and the port
# registers of the input, reference and output streams came out 65 to 95 ps after the mean
# register arrival (s10 on r16), where the specification allows 5% of the period. The stage moves the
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

# Port registers of a clock and their latencies
# Sign-off judges every register on a path from an input or to an output that is not under
# set_max_delay (which ignores clock latency): each endpoint of a path from an input, and each
# start of any path to an output, not only the worst one. Its mean and each register's latency
# come from the measure that the constraints use for the port budgets (/opt/signoff/sdc.tcl):
# midway between early and late arrival, at each loaded corner, over every register clock pin
# but the macros'. On r23 this set and measure gave sign-off's figures at SS on the final
# database: 466 port registers of clk, 161 more than 45.5 ps from a mean of 503.2 ps.
proc eco_port_registers {clock_name held} {
  foreach clock [all_clocks] {
    lappend held {*}[lmap source [get_property $clock sources] { get_name $source }]
  }
  set inputs [lmap port [all_inputs] {
    if {[get_name $port] in $held} continue
    set port
  }]
  set registers {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {![$end is_path_delay] && [get_name [get_property $end endpoint_clock]] eq $clock_name} {
      dict set registers [get_full_name [get_property $end endpoint_clock_pin]] \
        [get_property $end endpoint_clock_pin]
    }
  }
  foreach output [all_outputs] {
    foreach end [find_timing_paths -to $output -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100000 -unique_paths_to_endpoint] {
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
  }
  return $registers
}

# {corner mean} and {register {corner deviation}} in ps, from sign-off's measure
proc eco_port_state {clock_name registers} {
  lassign [::clock_arrival::measure $clock_name] name latencies means
  set means [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
  set deviations {}
  dict for {name pin} $registers {
    if {![dict exists $latencies $pin]} {
      error "eco: port register $name has no clock latency in the measure"
    }
    dict for {corner seconds} [dict get $latencies $pin] {
      dict set deviations $name $corner [expr {$seconds * 1e12 - [dict get $means $corner]}]
    }
  }
  return [list $means $deviations]
}

# The deviation of largest size over the corners, with its sign
proc eco_worst_deviation {corners} {
  set worst 0.0
  foreach value [dict values $corners] {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc eco_port_summary {clock_name means deviations limit} {
  set values [lmap name [dict keys $deviations] { eco_worst_deviation [dict get $deviations $name] }]
  set over [llength [lmap value $values { if {abs($value) <= $limit} continue; set value }]]
  return [format "mean %s, %d port registers, %+.1f to %+.1f ps, %d over %.2f ps" \
    [join [lmap {corner mean} $means { format "%.1f ps %s" $mean $corner }] ", "] \
    [dict size $deviations] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $over $limit]
}

# Port register moves
# The limit is 5% of the period. A port register later than the limit less the margin may
# move: every pin on its clock path may move to a net further up, as long as no clock gate
# lies between, the new driver is within reach and every port register below the pin lands
# within the limit less the margin at every loaded corner. The move with the fewest registers
# below it wins. A net takes at most two moved pins, since the moved pins' wires are not
# extracted until the routing round and each one loads the new driver: on r23, 16 leaf
# buffers moved to one net came out 80 ps later than estimated. Registers earlier than
# the band cannot be moved up their branch and are reported.
proc eco_port_skew {clock_name held margin reach} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks $clock_name] period]
  set limit [expr {0.05 * $period}]
  set band [expr {$limit - $margin}]
  set registers [eco_port_registers $clock_name $held]
  lassign [eco_port_state $clock_name $registers] means deviations
  puts "ECO: clock $clock_name, limit [format %.2f $limit] ps, before the moves:\
    [eco_port_summary $clock_name $means $deviations $limit]"
  set slow_corner [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
  set slow_mean [dict get $means $slow_corner]
  set done {}
  set taken {}
  set moves {}
  foreach name [lsort [dict keys $deviations]] {
    set worst [eco_worst_deviation [dict get $deviations $name]]
    if {$worst < -$band} {
      puts [format "ECO: port register %s at %+.1f ps is early, left as it is" $name $worst]
      continue
    }
    if {$worst <= $band || [dict exists $done $name]} {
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
        set sink_name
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
        if {[dict exists $taken [$new_net getName]] && [dict get $taken [$new_net getName]] >= 2} {
          continue
        }
        # The shift is read at the slow corner's late arrival and scaled to each corner's mean.
        set shift [expr {$pin_arrival - $new_arrival}]
        lassign [[$new_driver getInst] getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
        set outside 0.0
        foreach sink_name $ports {
          dict for {corner value} [dict get $deviations $sink_name] {
            set moved [expr {$value - $shift * [dict get $means $corner] / $slow_mean}]
            set outside [expr {max($outside, abs($moved))}]
          }
        }
        if {$outside > $band || $distance > $reach} {
          continue
        }
        set cost [list [llength $sinks] $outside]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
            || ([lindex $cost 0] == [lindex $best 0 0] && $outside < [lindex $best 0 1])} {
          set bypassed [lmap step [lrange $path $low [expr {$high - 1}]] {
            [lindex $step 2] getInst
          }]
          set best [list $cost $pin $new_net $shift $names $distance $bypassed]
        }
      }
    }
    if {$best eq ""} {
      puts [format "ECO: no move for %s at %+.1f ps" $name $worst]
      continue
    }
    lassign $best cost pin new_net shift names distance bypassed
    foreach sink_name $names {
      dict set done $sink_name 1
    }
    dict incr taken [$new_net getName]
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

  # The moved pins' nets have no extracted wires until the routing round, so these figures are
  # estimates; the stage after the routing round reads them on extracted wires.
  lassign [eco_port_state $clock_name $registers] means deviations
  puts "ECO: clock $clock_name after [llength $moves] moves and $removed buffers removed, before routing:\
    [eco_port_summary $clock_name $means $deviations $limit]"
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
