# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# Design and constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSD_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics at both corners
# OpenRCX rewrites the wires that it reads, and the detailed router then finds their pins
# unconnected, so the routed block is extracted in a session of its own. ASAP7 has one set of
# extraction rules, and both corners read the same SPEF.
exec openroad -no_init -no_splash -exit [file dirname [info script]]/eco_extract.tcl \
  >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VSD_ECO_SPEF)
}

# The port budgets count from the mean register arrival, so the constraints are read once the
# parasitics are in.
set ::clock_tree_built 1
source $::env(VSD_FUNC_SDC)

# Violations and worst slack at each corner
# The violation counts crash unless report_check_types has run first.
proc timing_figures {} {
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
  dict set figures "setup endpoints" [sta::endpoint_violation_count max]
  dict set figures "hold endpoints" [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}
set before [timing_figures]

# Threshold-voltage swaps (flow/eco_swaps.tcl)
source [file join [file dirname [info script]] eco_swaps.tcl]
set swaps [vt_swaps]
set swapped [timing_figures]
puts "ECO: after the swaps: $swapped"
# VSD_ECO_ROUTE = 0 keeps the stage to the swaps, and what they leave is reported and stays open.
set route_round [expr {![info exists ::env(VSD_ECO_ROUTE)] || $::env(VSD_ECO_ROUTE)}]
if { !$route_round } {
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
  set summary [list "ECO: [dict size $swaps] threshold-voltage swaps, no cell added or moved, no net routed again" \
    "ECO: the rest is left open, since VSD_ECO_ROUTE is 0" \
    [format "ECO: %-18s %10s %10s" figure before after]]
  foreach key [dict keys $before] {
    lappend summary [format "ECO: %-18s %10s %10s" $key [dict get $before $key] [dict get $swapped $key]]
  }
  lappend summary [format "ECO: %.1f min at %d threads" [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count]]
  foreach line $summary {
    puts $line
    puts $report $line
  }
  close $report
  exit 0
}

# Cells and the pins of each signal net
proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $cells
}
proc net_pins {block} {
  set nets [dict create]
  foreach net [$block getNets] {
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

# Repair
# Global routing follows every change from here on. Repair keeps the extracted parasitics of
# untouched nets and times the nets it builds without wires (EST-0027). Estimates from placement
# or global routes would replace the extracted wires that caused the misses.
remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental

# Clock tree edits
# The port budgets count from the mean register arrival, which the edits move, so the
# constraints are read again after them.
# VSD_ECO_PORT_SKEW = 0 leaves the port registers where the tree put them.
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_moves 0
if { ![info exists ::env(VSD_ECO_PORT_SKEW)] || $::env(VSD_ECO_PORT_SKEW) } {
  foreach clock {clk cfg_clk} {
    incr clock_moves [eco_port_skew $clock {scan_en scan_mode} 10 50]
  }
  source $::env(VSD_FUNC_SDC)
}
set clock_fixes [eco_clock_slew 55]

# Slew misses on the extracted wires are split by a buffer at the midpoint toward their far loads
# (flow/eco_slew.tcl), ahead of repair_design, which times the nets that it buffers on its own
# estimate of the wires.
source [file join [file dirname [info script]] eco_slew.tcl]
set slew_splits [eco_slew_split 0.1 BUFx6f_ASAP7_75t_L]

# The untouched nets are timed on their real wires now, so slew keeps half the flow's margin and
# load keeps all of it, and hold keeps 3 ps only for the wires of the cells that this round adds.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper -hold -hold_margin 3

# Hold in the shift mode
# The register-port crossings are timed for hold only in the shift mode, where both clocks run
# the chains, and this session holds the functional constraints. A session of its own lists the
# shift-mode endpoints within the margin, and each gets a hold cell at its pin.
set shift_buffers 0
set shift_odb $::env(OBJECTS_DIR)/5_4_eco_shift.odb
set shift_ends $::env(OBJECTS_DIR)/5_4_eco_shift.txt
for {set round 0} {$round < 3} {incr round} {
  write_db $shift_odb
  set ::env(VSD_ECO_SHIFT_ODB) $shift_odb
  set ::env(VSD_ECO_SHIFT_ENDS) $shift_ends
  set ::env(VSD_ECO_SHIFT_MARGIN) 3
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    [file join [file dirname [info script]] eco_shift.tcl] >@ stdout 2>@ stderr
  set input [open $shift_ends r]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  if { ![llength $lines] } {
    break
  }
  set added 0
  foreach line $lines {
    lassign $line name slack
    if { [string first / $name] < 0 } {
      puts [format "ECO: shift-mode hold %.1f ps at port %s, left as it is" $slack $name]
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "eco: shift-mode endpoint $name is not in the design"
    }
    # A hold cell costs about 15 ps of setup at SS in the functional mode.
    set setup [get_property $pin slack_max]
    if { $setup < 40 } {
      puts [format "ECO: shift-mode hold %.1f ps at %s, left as it is with %.1f ps of setup" $slack $name $setup]
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    puts [format "ECO: shift-mode hold %.1f ps at %s, hold cell eco_shift_hold_%d" $slack $name $shift_buffers]
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_shift_hold_$shift_buffers -net_name eco_shift_holdnet_$shift_buffers
    incr shift_buffers
    incr added
  }
  if { !$added } {
    break
  }
}
file delete $shift_odb
set repaired [timing_figures]

# Placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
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

# Cells added, resized, moved or removed
set cells_after [cell_states $block]
set changed [dict create]
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [lindex [dict get $cells_before $name] 0] ne [lindex $state 0] } {
    incr resized
  } elseif { [dict get $cells_before $name] ne $state } {
    incr moved
  } else {
    continue
  }
  dict set changed $name 1
}
set removed 0
dict for {name state} $cells_before {
  if { ![dict exists $cells_after $name] } {
    incr removed
  }
}

# Neighbours of changed cells
# In r17 the router stopped twice with DRT-1231 on flop pins of untouched nets, a new set
# each time. Cells within 1 um of a changed cell in its row count as touched, so that their
# nets are routed again with the new neighbour in place.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
set neighbours 0
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if { $high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach && ![dict exists $changed $other] } {
      dict set changed $other 1
      incr neighbours
    }
  }
}

# Wires of touched nets
# A net is routed again when its pins changed or one of its cells was added, resized, moved or
# is a neighbour of such a cell. Every other net keeps its wire, which keeps the detailed route
# short.
set pins_after [net_pins $block]
set new_nets 0
set destroyed 0
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] } {
    incr new_nets
    continue
  }
  set touched [expr {[dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if { [dict exists $changed [file dirname $pin]] } {
      set touched 1
    }
  }
  set net [$block findNet $name]
  if { $touched && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# Global routing of changed nets
# It also destroys the wires of the nets that it routes again.
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr count
    }
  }
  return $count
}
set routed [routed_nets $block]
global_route -end_incremental
set rerouted [expr {$routed - [routed_nets $block]}]

# Every wire from the guides
# On this block the detailed router, started on a routed database, routes the whole die again
# from every guide and stops with DRT-1231 at two flop pins even when nothing was changed
# (runs/r17_eco_routing.rst). With VSD_ECO_ROUTE_ALL = 1 every signal wire is destroyed and the
# guides are kept, so that the router starts as in the routing stage, where it found access to
# every pin.
set cleared 0
if { [info exists ::env(VSD_ECO_ROUTE_ALL)] && $::env(VSD_ECO_ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: $cleared wires destroyed, every signal net is routed again from its guide"
}

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

write_db $::env(OBJECTS_DIR)/5_4_eco_groute.odb

# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. That net's wire is destroyed too and the route is run again.
set no_access 0
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set nets {}
  foreach line [split $output "\n"] {
    if { ![string match {*DRT-1231*} $line] } {
      continue
    }
    foreach word [split $line " "] {
      set word [string trim $word ".,:;()'"]
      set net [$block findNet $word]
      if { $net eq "NULL" && [string first / $word] > 0 } {
        set inst [$block findInst [file dirname $word]]
        if { $inst ne "NULL" } {
          set iterm [$inst findITerm [file tail $word]]
          if { $iterm ne "NULL" } {
            set net [$iterm getNet]
          }
        }
      }
      if { $net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  if { $attempt == 3 || ![dict size $nets] } {
    error "eco: detailed route failed ($message)"
  }
  dict for {name net} $nets {
    puts "ECO: rerouting $name after DRT-1231"
    odb::dbWire_destroy [$net getWire]
    incr no_access
  }
}
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb

# Figures on the new wires
# The new wires are extracted in a session of their own (flow/eco_extract.tcl), so that this
# session's wires stay as the router left them.
set ::env(VSD_ECO_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(VSD_ECO_SPEF) $::env(OBJECTS_DIR)/5_4_eco.spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_extract.tcl] \
  >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VSD_ECO_SPEF)
}
set after [timing_figures]

# Swaps on the routed wires
# What the new wires leave short of slew, setup or hold is mended by twins of the same
# footprint, so nothing is routed again.
set post_swaps [vt_swaps]
set final [timing_figures]
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set summary [list \
  "ECO: clock pins moved $clock_moves, clock slew fixes $clock_fixes, slew splits $slew_splits, shift-mode hold cells $shift_buffers" \
  "ECO: cells added $added, resized $resized, moved $moved, removed $removed, neighbours $neighbours" \
  "ECO: nets routed [expr {$new_nets + $destroyed + $rerouted + $no_access + $cleared}] (new $new_nets, touched $destroyed, by global route $rerouted, without access point $no_access, all others $cleared)" \
  "ECO: swaps [dict size $swaps] before the routing round, [dict size $post_swaps] on its wires" \
  [format "ECO: %-18s %10s %10s %10s %10s" figure before repaired routed swapped]]
foreach key [dict keys $before] {
  lappend summary [format "ECO: %-18s %10s %10s %10s %10s" $key [dict get $before $key] \
    [dict get $repaired $key] [dict get $after $key] [dict get $final $key]]
}
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
lappend summary [format "ECO: %.1f min at %d threads, peak memory %.1f GB" \
  [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count] [expr {$peak / 1048576.0}]]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
