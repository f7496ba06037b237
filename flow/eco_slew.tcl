# Slew misses on the extracted wires, sourced by flow/eco.tcl ahead of its repair

# Each net with an input pin within the margin of the slew limit is split by a buffer at the
# midpoint between its driver and those pins, which takes the loads beyond the midpoint. The
# two nets on r16 and r19 were dominated by their wires: even a BUFx24 driver left them over the
# limit, and repair_design, which judges the nets that it buffers on its own wire estimate, left
# them as they were (runs/r19_full_reroute.rst).
proc eco_slew_split {margin cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The limit is tightened for the report only. The one set back equals the library's, and the
  # ECO's written constraints carry it.
  set limit [sta::max_slew_check_limit]
  if { ![string is double -strict $limit] || $limit <= 0 } {
    error "eco: no slew limit ($limit)"
  }
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  set nets [dict create]
  foreach line [report_lines {report_check_types -max_slew -violators}] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew] } {
      continue
    }
    set iterm [db_iterm $pin_name]
    if { $iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    dict lappend nets [$net getName] [list $iterm $slew]
  }
  set_max_transition $limit [current_design]

  set count 0
  dict for {name entries} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      puts "ECO: slew on $name, which no cell drives, left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    # centroid of the pins over the margin
    set sx 0
    set sy 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $entries]}]
    set cy [expr {$sy / [llength $entries]}]
    set mx [expr {($dx + $cx) / 2}]
    set my [expr {($dy + $cy) / 2}]
    # loads nearer the midpoint than the driver
    set moved {}
    set moved_iterm ""
    set kept 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set to_mid [expr {abs($x - $mx) + abs($y - $my)}]
      set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
      if { $to_mid < $to_driver } {
        lappend moved [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set moved_iterm $iterm
      } else {
        incr kept
      }
    }
    if { ![llength $moved] } {
      puts "ECO: slew on $name left as it is, [llength $moved] loads beyond the midpoint"
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    # insert_buffer appends a number to the names that it is given
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [sta::find_net $name] \
      -load_pins $moved -location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]] \
      -buffer_name eco_slew_$count -net_name eco_slewnet_$count
    set buffer [pin_driver $moved_iterm]
    if { $buffer eq "" || ![string match eco_slew_* [$buffer getName]] } {
      error "eco: no buffer was inserted on $name"
    }
    puts [format "ECO: slew on %s, %d pins up to %.1f ps: %s at (%.1f, %.1f) um drives %d of its %d loads on %s" \
      $name [llength $entries] $worst [$buffer getName] [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] \
      [llength $moved] [expr {[llength $moved] + $kept}] [[$moved_iterm getNet] getName]]
    incr count
  }
  return $count
}
