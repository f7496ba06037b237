# One round of flow/eco_post.tcl, in a session of its own: the global router keeps state from
# one call to the next in a session, and a second call left guides that missed the pins of the
# nets it routed (DRT-0218). VSD_POST_IN is read; when a swap or an edit is made the result is
# written to VSD_POST_OUT. VSD_POST_STATUS receives "edited KIND NETS SWAPS VIOLATIONS" or
# "done none 0 SWAPS 0", where VIOLATIONS counts the nets to route again. The nets of the
# router's violations and of the markers of its check after the route (flow/eco_route_nets.tcl)
# go to VSD_POST_REROUTE_OUT, and those of the round before are read from VSD_POST_REROUTE.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSD_POST_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set here [file dirname [info script]]
source [file join $here eco_clock.tcl]
source [file join $here eco_route_nets.tcl]
source [file join $here eco_swaps.tcl]
source [file join $here eco_recover.tcl]
set block [ord::get_db_block]
set round $::env(VSD_POST_ROUND)

set port_margin $::env(VSD_POST_PORT_MARGIN)
set hold_margin $::env(VSD_POST_HOLD_MARGIN)
set reach 50
# Leakage recovery in the first round takes cells with this much setup slack (ps) at every pin, and
# keeps every path it touches 2 ps above the margin of the SLVT swaps (flow/eco_swaps.tcl).
set recover_slack 60.0
set setup_swap_margin 8.0
set held {scan_en scan_mode}
set work_odb $::env(OBJECTS_DIR)/5_6_eco_post_work.odb
set spef $::env(OBJECTS_DIR)/5_6_eco_post.spef
# A violation with a held net cannot be mended by the router: on r24 two such stood through all
# 64 iterations (17 min). After 10 both nets of what is left are routed again in the next pass
# (flow/eco_route_nets.tcl).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_post_drc_$round.rpt -verbose 1 -droute_end_iter 10]

# Extraction of the current wires in a session of its own, then the functional constraints
proc extract_and_time {} {
  global work_odb spef here
  write_db $work_odb
  set ::env(VSD_ECO_ODB) $work_odb
  set ::env(VSD_ECO_SPEF) $spef
  exec openroad -no_init -no_splash -exit [file join $here eco_extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(VSD_FUNC_SDC)
}

# Port registers outside the band, for both clocks: {clock {register worst}}
proc port_misses {band} {
  global held
  set misses {}
  foreach clock_name {clk cfg_clk} {
    set limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
    set registers [eco_port_registers $clock_name $held]
    lassign [eco_port_state $clock_name $registers] means deviations
    puts "ECO-POST: clock $clock_name, limit [format %.2f $limit] ps: [eco_port_summary $clock_name $means $deviations $limit]"
    dict for {name corners} $deviations {
      set worst [eco_worst_deviation $corners]
      if {abs($worst) > $limit - $band} {
        dict set misses $clock_name $name $worst
      }
    }
  }
  return $misses
}

# Port register moves on extracted wires
# Each late port register's clock path offers moves: a pin on the path to a net further up, no
# clock gate between, the new driver within reach, and every port register below the pin within
# the band at every corner afterwards. The moves that bring the most late port registers within
# the band come first, then those with fewer sinks. A pin moves once, a register is moved by one
# move at most, and a net takes at most two moved pins. Buffers left without loads are removed.
# Returns the nets whose pins changed.
proc port_moves {clock_name band} {
  global held reach
  set block [ord::get_db_block]
  set registers [eco_port_registers $clock_name $held]
  lassign [eco_port_state $clock_name $registers] means deviations
  set slow_corner [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
  set slow_mean [dict get $means $slow_corner]
  set late {}
  set early {}
  dict for {name corners} $deviations {
    set worst [eco_worst_deviation $corners]
    if {$worst > $band} {
      dict set late $name $worst
    } elseif {$worst < -$band} {
      dict set early $name $worst
    }
  }
  set candidates {}
  set seen {}
  dict for {name worst} $late {
    set path [eco_clock_path [sta::sta_to_db_pin [dict get $registers $name]]]
    for {set low 1} {$low < [llength $path] - 1} {incr low} {
      lassign [lindex $path $low] pin net driver arrival
      set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set names [lmap sink [eco_sinks $pin] { get_full_name [eco_sta_pin $sink] }]
      set ports [lmap sink_name $names {
        if {![dict exists $deviations $sink_name]} continue
        set sink_name
      }]
      set fixes [llength [lmap sink_name $ports { if {![dict exists $late $sink_name]} continue; set sink_name }]]
      set pin_arrival [eco_arrival $pin]
      lassign [[$pin getInst] getLocation] x y
      set best ""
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
        if {$best eq "" || $outside < [lindex $best 2]} {
          set bypassed [lmap step [lrange $path $low [expr {$high - 1}]] { [[lindex $step 2] getInst] getName }]
          set best [list $new_net $shift $outside $distance $bypassed]
        }
      }
      if {$best ne ""} {
        lappend candidates [list $fixes [llength $names] $pin $names {*}$best]
      }
    }
  }
  set candidates [lsort -integer -index 1 $candidates]
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  set done {}
  set taken {}
  set moves {}
  foreach candidate $candidates {
    lassign $candidate fixes count pin names new_net shift outside distance bypassed
    if {$fixes == 0} {
      continue
    }
    if {[llength [lmap sink_name $names { if {![dict exists $done $sink_name]} continue; set sink_name }]]} {
      continue
    }
    if {[dict exists $taken [$new_net getName]] && [dict get $taken [$new_net getName]] >= 2} {
      continue
    }
    foreach sink_name $names {
      dict set done $sink_name 1
    }
    dict incr taken [$new_net getName]
    lappend moves $candidate
  }
  dict for {name worst} $late {
    if {![dict exists $done $name]} {
      puts [format "ECO-POST: no move for %s at %+.1f ps" $name $worst]
    }
  }

  set nets {}
  set candidates_removed {}
  foreach move $moves {
    lassign $move fixes count pin names new_net shift outside distance bypassed
    set old_net [$pin getNet]
    puts [format "ECO-POST: clock pin %s/%s from %s to %s, %.1f ps earlier, %d sinks, %d late port registers, %.1f um" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [$old_net getName] [$new_net getName] \
      $shift $count $fixes $distance]
    dict set nets [$old_net getName] 1
    dict set nets [$new_net getName] 1
    $pin disconnect
    $pin connect $new_net
    lappend candidates_removed {*}$bypassed
  }
  set progress 1
  while {$progress} {
    set progress 0
    foreach name [lsort -unique $candidates_removed] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set input [[$inst findITerm A] getNet]
        puts "ECO-POST: removing $name, which drives nothing"
        dict unset nets [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
          dict set nets [$input getName] 1
        }
        set progress 1
      }
    }
  }

  # An early port register cannot move up its branch: it gets a clock buffer of its own at its
  # clock pin, which delays it by about 20 ps at SS.
  global clock_buffers
  dict for {name worst} $early {
    set pin [dict get $registers $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
      -net $net -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_post_clkdelay_$clock_buffers -net_name eco_post_clkdelaynet_$clock_buffers
    set new_net [$iterm getNet]
    dict set nets [$new_net getName] 1
    puts [format "ECO-POST: port register %s at %+.1f ps is early, clock buffer on %s" $name $worst [$new_net getName]]
    incr clock_buffers
  }
  return [dict keys $nets]
}

# Hold endpoints within the margin: {pin slack}, functional mode here and shift mode in a
# session of its own
proc hold_ends {margin} {
  global work_odb spef here
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -scenes $corner \
        -group_path_count 10000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  set func [dict size $ends]
  write_db $work_odb
  set ::env(VSD_ECO_SHIFT_ODB) $work_odb
  set ::env(VSD_ECO_SPEF) $spef
  set ::env(VSD_ECO_SHIFT_ENDS) $::env(OBJECTS_DIR)/5_6_eco_post_shift.txt
  set ::env(VSD_ECO_SHIFT_MARGIN) $margin
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    [file join $here eco_shift.tcl] >@ stdout 2>@ stderr
  set input [open $::env(VSD_ECO_SHIFT_ENDS) r]
  foreach line [split [string trim [read $input]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name slack
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  close $input
  puts "ECO-POST: [dict size $ends] hold endpoints within $margin ps ($func in the functional mode)"
  return $ends
}

# A hold cell at each endpoint that has the setup to carry it. Returns the nets to route.
proc hold_cells {ends} {
  global hold_margin hold_count
  set block [ord::get_db_block]
  set nets {}
  dict for {name slack} $ends {
    if {[string first / $name] < 0} {
      # A port: the hold cell goes ahead of the buffer that drives it.
      set port [get_ports $name]
      set driver [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]]
      set pin [sta::find_pin "[$driver getName]/A"]
    } else {
      set pin [sta::find_pin $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_post: hold endpoint $name has no pin to take a hold cell"
    }
    # The hold cell by the deficit: at FF with a light load HB1xp67 to HB4xp67 delay about 10,
    # 15, 22 and 29 ps (the kit's LVT Liberty), and each costs setup at SS of up to about 30, 45,
    # 60 and 80 ps. The largest that the deficit needs and the setup allows is taken; a deficit
    # beyond HB4xp67 is left to the next round.
    set setup [get_property $pin slack_max]
    set deficit [expr {$hold_margin - $slack}]
    set cell ""
    foreach {size covers cost} {1 8 30 2 13 45 3 19 60 4 1e9 80} {
      if {$setup < $cost + 5} {
        break
      }
      set cell HB${size}xp67_ASAP7_75t_L
      if {$deficit <= $covers} {
        break
      }
    }
    if {$cell eq ""} {
      puts [format "ECO-POST: hold %.1f ps at %s, left as it is with %.1f ps of setup" $slack $name $setup]
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
    # At the pin itself, which for a macro lies far from the macro's origin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -net $net -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_post_hold_$hold_count -net_name eco_post_holdnet_$hold_count
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$new_net getName] 1
    puts [format "ECO-POST: hold %.1f ps at %s, %s on %s" $slack $name $cell [$new_net getName]]
    incr hold_count
  }
  return [dict keys $nets]
}

# Slew: the driver of a pin within the margin of the slew limit takes a larger twin of its
# kind (a hold cell HB4xp67, a buffer the next drive up), placed anew, with its nets routed
# again. The ECO's shift-mode hold cells for macro pins stand at the macro's origin, and on r24
# one of them, an HB1xp67, drove 332.6 ps at SS into its pin (limit 320 ps), where the SLVT twin
# that the swaps give it was not enough. Returns {nets cells}.
proc slew_fixes {margin} {
  set block [ord::get_db_block]
  set limit [sta::max_slew_check_limit]
  if { ![string is double -strict $limit] || $limit <= 0 } {
    error "eco_post: no slew limit ($limit)"
  }
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  set drivers {}
  foreach line [report_lines {report_check_types -max_slew -violators}] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew] } {
      continue
    }
    set iterm [db_iterm $pin_name]
    if { $iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [[$iterm getNet] getSigType] eq "CLOCK" } {
      puts "ECO-POST: slew $slew ps at $pin_name on a clock net, left as it is"
      continue
    }
    set driver [expr {[$iterm isOutputSignal] ? [$iterm getInst] : [pin_driver $iterm]}]
    if { $driver ne "" } {
      dict set drivers [$driver getName] $slew
    }
  }
  set_max_transition $limit [current_design]
  set nets {}
  set cells {}
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger ""
    if { [regexp {^HB[123]xp67_(ASAP7_75t_\w+)$} $master -> flavour] } {
      set larger HB4xp67_$flavour
    } elseif { [regexp {^BUFx(2|3|4|4f|5)_(ASAP7_75t_\w+)$} $master -> size flavour] } {
      set larger [dict get {2 BUFx4 3 BUFx4f 4 BUFx6f 4f BUFx6f 5 BUFx6f} $size]_$flavour
    } elseif { [regexp {^BUFx6f_(ASAP7_75t_\w+)$} $master -> flavour] } {
      set larger BUFx8_$flavour
    }
    set larger_master [expr {$larger eq "" ? "NULL" : [[ord::get_db] findMaster $larger]}]
    if { $larger_master eq "NULL" } {
      puts "ECO-POST: slew $slew ps from $name ($master), no larger twin, left as it is"
      continue
    }
    $inst swapMaster $larger_master
    puts "ECO-POST: slew $slew ps from $name, $master to $larger"
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
    dict set cells $name 1
  }
  return [list [dict keys $nets] $cells]
}

# New cells into place, and the cells named in free; every other cell where it is
proc place_new {names_before {free {}}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] && ![dict exists $free [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
# The pins of each signal net, so that every net whose pins an edit changed is routed again
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc figures {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner] {
        get_property $path slack
      }]
      dict set figures "$check $corner" [format %.1f [tcl::mathfunc::min {*}$slacks]]
    }
  }
  dict set figures "hold endpoints" [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  return $figures
}


set hold_count [expr {$round * 1000}]
set clock_buffers [expr {$round * 1000}]
remove_fillers
extract_and_time
puts "ECO-POST: round $round, before its edits: [figures]"
# Same-footprint swaps for setup, slew and hold first (flow/eco_swaps.tcl), which route nothing:
# the port moves take the moved registers' clocks earlier, and with them the setup of the paths
# into those registers.
set swaps 0
if {$round == 0} {
  set swaps [eco_leakage_recovery $recover_slack [expr {$setup_swap_margin + 2.0}] $hold_margin]
  puts "ECO-POST: round $round, after leakage recovery: [figures]"
}
incr swaps [dict size [vt_swaps]]
puts "ECO-POST: round $round, $swaps threshold-voltage swaps: [figures]"
set names_before [cell_names]
set pins_before [net_pins]
lassign [slew_fixes 0.02] slew_nets slew_cells
set nets {}
set kind ""
set misses [port_misses $port_margin]
if {[dict size $misses]} {
  foreach clock_name [dict keys $misses] {
    set limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
    lappend nets {*}[port_moves $clock_name [expr {$limit - $port_margin}]]
  }
  set kind port_skew
}
if {![llength $nets]} {
  set ends [hold_ends $hold_margin]
  if {[dict size $ends]} {
    set nets [hold_cells $ends]
    set kind hold
  }
}
if {[llength $slew_nets]} {
  lappend nets {*}$slew_nets
  set kind [string trim "$kind slew"]
}
# Nets of the router's violations and check markers in the round before: both sides are routed
# again.
set reroute {}
if {[file exists $::env(VSD_POST_REROUTE)]} {
  set input [open $::env(VSD_POST_REROUTE) r]
  foreach name [split [string trim [read $input]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend reroute $name
    }
  }
  close $input
}
if {[llength $reroute]} {
  lappend nets {*}$reroute
  set kind [string trim "$kind drc"]
}
set status [open $::env(VSD_POST_STATUS) w]
if {![llength $nets]} {
  if {$swaps} {
    write_db $::env(VSD_POST_OUT)
  }
  puts $status "done none 0 $swaps 0"
  close $status
  exit 0
}
place_new $names_before $slew_cells
# The routes run in sessions of their own on the written database and leave VSD_POST_OUT; this
# session's database is not used after them.
set route_in $::env(OBJECTS_DIR)/5_6_eco_post_placed_$round.odb
write_db $route_in
lassign [eco_route_nets $route_in $::env(VSD_POST_OUT) \
  [lsort -unique [concat [changed_nets $pins_before] $slew_nets $reroute]] $route_args] count violations
file delete $route_in
set output [open $::env(VSD_POST_REROUTE_OUT) w]
puts $output [join $violations "\n"]
close $output
puts $status "edited [join $kind +] $count $swaps [llength $violations]"
close $status
