# Port skew and hold on the extracted wires of the routed block
#
# The ECO stage (flow/eco.tcl) judges its clock moves and hold repair on wires that its routing
# round then replaces, and on r23 that round took hold at FF from -1.6 to -5.9 ps, while the
# port registers of clk ended 66 ps from sign-off's mean register arrival. This stage starts from
# the ECO's routed database after its threshold-voltage swaps and works on extracted wires only.
# The first round first moves cells with setup to spare to their RVT twins for leakage
# (flow/eco_recover.tcl). Each round swaps threshold-voltage twins of the same footprint for
# setup, slew and hold (flow/eco_swaps.tcl), which needs no routing, and then edits:
# 1. Port skew of both clocks is measured as sign-off does (flow/eco_clock.tcl). Late port
#    registers move up their clock branches; the moves that bring the most late port registers
#    within the band are taken first. An early port register gets a clock buffer of its own.
# Each round also gives the driver of a pin within 2% of the slew limit a larger twin.
# 2. Hold is timed at both corners in the functional mode, and in the shift mode in a session of
#    its own (flow/eco_shift.tcl). Each endpoint within the margin gets a hold cell at its pin,
#    or at the input of the output buffer for a port, where its setup allows.
# Only the nets that an edit touches are routed again (flow/eco_route_nets.tcl); every other wire
# stays as it is. Each round runs in a session of its own (flow/eco_post_round.tcl): it extracts
# and times the database that the round before it left, and makes one kind of edit, port moves
# while a port register lies outside 5% of the period less 3 ps and a move is found, else hold
# cells at the endpoints within 2 ps. After each route the router's own check runs on the tiles
# that the routed nets cross, with every net restored; both nets of each of its markers, and of
# each violation that the router left, are routed again in the next round. The stage ends when a
# round finds nothing to edit or route again, or after ten rounds. The last database is
# extracted, timed, filled and written, and what is left is reported; sign-off judges it.

source $::env(SCRIPTS_DIR)/util.tcl
set here [file dirname [info script]]
set start [clock seconds]
set rounds 10
set ::env(VSD_POST_PORT_MARGIN) 3.0
set ::env(VSD_POST_HOLD_MARGIN) 2.0

# Rounds, each in a session of its own (flow/eco_post_round.tcl)
set current $::env(VSD_ECO_ODB)
set log {}
set status_file $::env(OBJECTS_DIR)/5_6_eco_post_status.txt
set reroute_file $::env(OBJECTS_DIR)/5_6_eco_post_reroute_none.txt
file delete $reroute_file
set violations 0
for {set round 0} {$round < $rounds} {incr round} {
  set ::env(VSD_POST_IN) $current
  set ::env(VSD_POST_OUT) $::env(OBJECTS_DIR)/5_6_eco_post_$round.odb
  set ::env(VSD_POST_ROUND) $round
  set ::env(VSD_POST_STATUS) $status_file
  set ::env(VSD_POST_REROUTE) $reroute_file
  set reroute_file $::env(OBJECTS_DIR)/5_6_eco_post_reroute_$round.txt
  set ::env(VSD_POST_REROUTE_OUT) $reroute_file
  file delete $status_file $reroute_file
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    [file join $here eco_post_round.tcl] >@ stdout 2>@ stderr
  set input [open $status_file r]
  set words [string trim [read $input]]
  close $input
  lassign $words state kind count swaps violations
  if {$swaps} {
    set current $::env(VSD_POST_OUT)
  }
  if {$state eq "done"} {
    lappend log "round $round: $swaps threshold-voltage swaps, no edit left"
    break
  }
  lappend log "round $round: $swaps threshold-voltage swaps, $kind, $count nets routed, $violations nets to route again"
  set current $::env(VSD_POST_OUT)
}

# The last database, with its figures on extracted wires, fill and supplies
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $current
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $here eco_clock.tcl]
set block [ord::get_db_block]
set held {scan_en scan_mode}
set work_odb $::env(OBJECTS_DIR)/5_6_eco_post_work.odb
set spef $::env(OBJECTS_DIR)/5_6_eco_post.spef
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
  dict for {name corners} $deviations {
    set worst [eco_worst_deviation $corners]
    if {$worst > $band} {
      dict set late $name $worst
    } elseif {$worst < -$band} {
      puts [format "ECO-POST: port register %s at %+.1f ps is early, left as it is" $name $worst]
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
  global setup_floor hold_count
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
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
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
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0] \
      -net $net -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_post_hold_$hold_count -net_name eco_post_holdnet_$hold_count
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$new_net getName] 1
    puts [format "ECO-POST: hold %.1f ps at %s, hold cell on %s" $slack $name [$new_net getName]]
    incr hold_count
  }
  return [dict keys $nets]
}

# New cells into place, every other cell where it is
proc place_new {names_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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


remove_fillers
extract_and_time
set after [figures]
set final_misses [port_misses 0.0]
set final_ends [hold_ends 0.0]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "eco_post: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file delete $work_odb

set summary {}
foreach line $log {
  lappend summary "ECO-POST: $line"
}
foreach {key value} $after {
  lappend summary [format "ECO-POST: %-18s %10s" $key $value]
}
set outside 0
foreach clock_name [dict keys $final_misses] {
  incr outside [dict size [dict get $final_misses $clock_name]]
}
lappend summary "ECO-POST: port registers outside 5% of the period: $outside"
lappend summary "ECO-POST: hold endpoints below 0 ps in either mode: [dict size $final_ends]"
lappend summary "ECO-POST: nets to route again after the last round (router violations and check markers): $violations"
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
lappend summary [format "ECO-POST: %.1f min at %d threads, peak memory of this session %.1f GB" \
  [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count] [expr {$peak / 1048576.0}]]
set report [open $::env(REPORTS_DIR)/5_6_eco_post.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
