# Macro clocks and timing repair after the tree

set block [ord::get_db_block]

# Leaf nets below a clock root, through tree buffers only, each with its driver
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder leaves dummy load buffers with no output net.
    if { $net eq "NULL" } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(SDFH|DLL)} $master] } {
        incr registers
      }
    }
    if { $registers } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaves [list $net [$iterm getInst]]
        }
      }
    }
  }
  return $leaves
}

# Macro clock pins
# Each macro gets a buffer of its own at its clock pins, fed from the net that feeds the register
# leaf buffer nearest to them, below the same clock port and with no clock gate between. The macro
# is then clocked one buffer below that net, as the registers of that leaf are. Hung straight on
# the leaf, a register file's two clock pins and their wire slowed the leaf's edge to 108 ps at
# TT against 60 (runs/s02).
set hung {}
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if { ![dict exists $hung $root_name] } {
    dict set hung $root_name [tree_leaves [$block findNet $root_name]]
  }
  set leaves [dict get $hung $root_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set key "$inst_name $root_name"
  if { ![dict exists $macro_buffers $key] } {
    # A gate that clocks nothing but macros has no leaf, and its own output feeds the buffer.
    set best ""
    set best_distance 0
    set feed [$block findNet $root_name]
    foreach leaf $leaves {
      lassign $leaf net buffer
      set box [$buffer getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if { $best eq "" || $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      set feed [[$best findITerm A] getNet]
    }
    set name "clkmacro_[dict size $macro_buffers]_[regsub -all {[^A-Za-z0-9_]} $root_name _]"
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    if { $best ne "" } {
      set master [$best getMaster]
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    # Beside the pin, outside the macro and its halo; detailed placement finds the site.
    # Placed beside the leaf buffer instead, it clocked a register file 150 ps late (r09).
    set macro_box [[$block findInst $inst_name] getBBox]
    set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set macro_mid [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    if { $pin_x < $macro_mid } {
      set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $net
    puts [format "Clock tree: %s for %s, fed from %s, %.1f um from that leaf's buffer" $name \
      $inst_name [$feed getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  $iterm connect [dict get $macro_buffers $key]
  puts "Clock tree: $inst_name/$pin_name on [[dict get $macro_buffers $key] getName]"
}

# Registers on feeding nets
# The tree can hang a register straight on a net that feeds leaf buffers. The macro buffers
# stretch such a net out to the macro, which slowed that register's clock edge to 72 ps at TT
# (runs/s03), so each one moves to the nearest leaf below the same net.
set moved 0
dict for {key macro_net} $macro_buffers {
  set feed ""
  foreach iterm [$macro_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set registers {}
  set leaf_buffers {}
  foreach iterm [$feed getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DLL)} $master] } {
      lappend registers $iterm
    } elseif { [string match BUF* $master] && ![$iterm isOutputSignal] && ![string match clkmacro_* [$inst getName]] } {
      lappend leaf_buffers $inst
    }
  }
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaf_buffers {
      set leaf_box [$leaf getBBox]
      set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if { $nearest ne "" } {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
      puts "Clock tree: [[$iterm getInst] getName] moved from [$feed getName] to [[[$nearest findITerm Y] getNet] getName]"
    }
  }
}
puts "Clock tree: $moved registers moved off the macro buffers' feeding nets"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Constraints with the tree
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# functional constraints are read again.
set ::clock_tree_built 1
source $::env(VSD_FUNC_SDC)
estimate_parasitics -placement

# Configuration clock latency
# In the shift mode both clocks run from one tester edge, and the flow times the paths between
# them for hold. The configuration tree, about 35 registers, comes out some 430 ps shorter than
# the gated core tree, and register-port crossings were left 272 ps short of hold with no room
# for delay cells under their 909 ps bound (runs/r13). Delay cells at the cfg_clk port bring the
# mean configuration arrival to within 40 ps below the core clock's. The register port's budgets
# count from the cfg_clk mean, so they move with it.
proc clock_mean {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set dbu [$block getDbUnitsPerMicron]
set config_port [$block findBTerm cfg_clk]
set port_box [[lindex [$config_port getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set port_location [list [expr {double([$core_box xMin]) / $dbu + 0.5}] [expr {double([$port_box yMin]) / $dbu}]]
set config_delays 0
while { $config_delays < 8 && [clock_mean cfg_clk] < [clock_mean clk] - 40 } {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net cfg_clk -location $port_location \
    -buffer_name cfgdelay_$config_delays -net_name cfgdelay_$config_delays
  set delay_net [$block findNet cfgdelay_$config_delays]
  if { $delay_net ne "NULL" } {
    $delay_net setSigType CLOCK
  }
  incr config_delays
  estimate_parasitics -placement
}
puts [format "Clock tree: %d delay cells on cfg_clk, mean arrival %.1f ps against %.1f ps on clk" \
  $config_delays [clock_mean cfg_clk] [clock_mean clk]]
source $::env(VSD_FUNC_SDC)
estimate_parasitics -placement

# Port registers clocked early
# Port budgets count from the mean register arrival, and sign-off holds every register on a
# port path within 5% of the period of it. The tree clocked the reset register 68 ps early at
# SS (runs/s03), so each port register more than 38 ps ahead of its clock's mean gets buffers
# on its clock pin, one a round, in up to four rounds.
set input_ports [get_ports {in_valid in_data[*] out_ready ref_valid ref_data[*] reg_req reg_write \
  reg_addr[*] reg_wdata[*]}]
set output_ports [get_ports {in_ready ref_ready out_valid out_last out_data[*] reg_ack reg_rdata[*]}]
set port_clock_pins {}
foreach end [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  if { ![$end is_path_delay] } {
    set pin [get_property $end endpoint_clock_pin]
    if { $pin ne "" && $pin ne "NULL" } {
      dict set port_clock_pins [get_full_name $pin] $pin
    }
  }
}
foreach end [find_timing_paths -to $output_ports -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if { [$end is_path_delay] || [get_property $start is_port] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if { [get_property $pin is_register_clock] } {
      dict set port_clock_pins [get_full_name $pin] $pin
    }
  }
}
set skew_buffers 0
set early_pins {}
foreach clock {clk cfg_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin $pins {
    if { [dict exists $port_clock_pins [get_full_name $pin]] } {
      lappend early_pins [list $pin $mean $clock]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
for {set step 0} {$step < 4} {incr step} {
  set behind {}
  foreach entry $early_pins {
    lassign $entry pin mean clock
    if { $mean - [get_property $pin arrival_max_rise] <= 38 } {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clkskew_$skew_buffers -net_name clkskew_$skew_buffers
    incr skew_buffers
    lappend behind $entry
  }
  if { ![llength $behind] } {
    break
  }
  estimate_parasitics -placement
  foreach entry $behind {
    lassign $entry pin mean clock
    puts [format "Clock tree: %s now %.1f ps from the %s mean" [get_full_name $pin] \
      [expr {[get_property $pin arrival_max_rise] - $mean}] $clock]
  }
}
foreach net [$block getNets] {
  if { [string match clkskew_* [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts "Clock tree: [dict size $port_clock_pins] port registers, $skew_buffers skew buffers"

# Setup, then hold
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars from all
# other repair. Every macro input needs about 50 ps of hold, several plain buffers' worth, and
# with buffers alone the repair reached its buffer limit.
repair_timing_helper -setup
source $::env(VSD_VT_RECOVER)
# RVT drivers on the slack-rich scan enable and reset trees missed the slew limit by up to 45 ps
# in r11, so slew, load and fanout are repaired again.
repair_design_helper
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper -hold

# Hold mending
# Repair can leave a few endpoints short (RSZ-0064). In r10 the first stage of the request
# synchronizer, a crossing that the shift mode times, stayed at -84 ps. Each endpoint that still
# misses hold gets a delay cell at its pin, one a round, until it meets hold, but only while its
# setup slack keeps 120 ps, about one delay cell at SS and a margin. In r11 mending without that
# bound put six cells on a register-port path and cost it 500 ps of setup.
set mended 0
for {set round 0} {$round < 6} {incr round} {
  # Endpoints are taken from the path ends before any slack query, which updates timing and
  # leaves the path ends stale.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint]
  }
  set short {}
  foreach pin $ends {
    set setup [get_property $pin slack_max]
    if { $setup ne "INF" && $setup < 120 } {
      continue
    }
    lappend short $pin
  }
  if { ![llength $short] } {
    break
  }
  foreach pin $short {
    set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
    if { $inst eq "NULL" || $inst eq "" } {
      continue
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name holdmend_$mended -net_name holdmend_$mended
    incr mended
  }
  estimate_parasitics -placement
}
puts "Hold mending: $mended delay cells, worst hold [sta::worst_slack -min] ps"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Figures after repair
utl::redirectFileBegin $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
