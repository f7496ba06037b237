# Leakage recovery by threshold voltage
# An RVT cell has the footprint of its LVT twin and about a tenth of its leakage at SS, but is
# slower. Cells whose every pin keeps more than VSD_VT_SLACK ps of setup slack at the slow corner
# move to RVT, in rounds from the most slack down. After each round the cells of any path that
# fell below the margin go back to LVT, and the round stops the recovery.
# Clock gates, clock buffers and lockup latches keep their type, so the tree is not changed.

set vt_slack [expr {[info exists ::env(VSD_VT_SLACK)] ? $::env(VSD_VT_SLACK) : 150}]
set vt_margin [expr {[info exists ::env(VSD_VT_MARGIN)] ? $::env(VSD_VT_MARGIN) : 20}]
set vt_block [ord::get_db_block]
set vt_db [ord::get_db]

proc vt_twin {master_name} {
  if { ![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin] } {
    return ""
  }
  return $twin
}

proc vt_cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Candidates: logic and registers on LVT, off the clock network
set candidates {}
foreach inst [$vt_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(ICG|DLL|TAP|FILL|DECAP)} $name] } {
    continue
  }
  set twin [vt_twin $name]
  if { $twin eq "" || [$vt_db findMaster $twin] eq "NULL" } {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isInputSignal] } {
      set on_clock 1
    }
  }
  if { $on_clock } {
    continue
  }
  lappend candidates $inst
}

estimate_parasitics -placement
set start_wns [sta::worst_slack -max]
set floor [expr {min($vt_margin, $start_wns)}]
puts [format "Leakage recovery: %d candidates, worst setup slack %.1f ps" \
  [llength $candidates] $start_wns]

set scored {}
foreach inst $candidates {
  lappend scored [list $inst [vt_cell_slack $inst]]
}
set scored [lsort -real -decreasing -index 1 $scored]

# Rounds of falling slack
set swapped 0
set undone 0
foreach step {0.400 0.300 0.250 0.200 0.150} {
  set threshold [expr {max($step * 1000, $vt_slack)}]
  set round {}
  foreach entry $scored {
    lassign $entry inst slack
    if { $slack < $threshold } {
      break
    }
    set name [[$inst getMaster] getName]
    if { [string match *_ASAP7_75t_L $name] } {
      $inst swapMaster [$vt_db findMaster [vt_twin $name]]
      lappend round $inst
    }
  }
  if { ![llength $round] } {
    continue
  }
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
  set back 0
  if { $wns < $floor } {
    foreach inst $round {
      if { [vt_cell_slack $inst] < $floor + 30 } {
        regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt
        $inst swapMaster [$vt_db findMaster $lvt]
        incr back
      }
    }
    estimate_parasitics -placement
    set wns [sta::worst_slack -max]
  }
  set swapped [expr {$swapped + [llength $round] - $back}]
  incr undone $back
  puts [format "Leakage recovery: slack above %.0f ps, %d to RVT, %d back, worst setup %.1f ps" \
    $threshold [llength $round] $back $wns]
  if { $back || $wns < $floor } {
    break
  }
  set scored [lmap entry $scored {list [lindex $entry 0] [vt_cell_slack [lindex $entry 0]]}]
  set scored [lsort -real -decreasing -index 1 $scored]
}
puts "Leakage recovery: $swapped cells on RVT, $undone returned to LVT"
