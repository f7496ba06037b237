# Leakage recovery on extracted wires, sourced by flow/eco_post_round.tcl for its first round
#
# Leakage counts in every workload alike, so less of it lowers the position-only workload's share
# of the full load's power (own check, target at most 35%). At SS an RVT twin leaks about a
# seventh of its LVT cell, and most of the cells' leakage is in LVT registers. Each LVT cell off
# the clock network (no clock gate, no latch, no driver of a clock net) whose every pin has at
# least `threshold` ps of setup slack at every loaded corner moves to its RVT twin of the same
# footprint, so no wire changes. Then, pass by pass, the swapped cells on any path within `floor`
# ps of setup go back, and so does a swapped register whose own hold check falls within
# `hold_floor` ps. Returns the number of cells left on RVT.

proc eco_recover_candidates {} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin] || [regexp {^(ICG|DLL|TAP|FILL|DECAP)} $name]
        || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc eco_recover_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_leakage_recovery {threshold floor hold_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates [eco_recover_candidates]
  # Slack of every candidate first: a swap between two queries makes the timer update again.
  set chosen [lmap inst $candidates {
    if {[eco_recover_setup $inst] < $threshold} continue
    set inst
  }]
  set swapped {}
  foreach inst $chosen {
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_R} twin
    $inst swapMaster [$db findMaster $twin]
    dict set swapped [$inst getName] 1
  }
  puts "ECO-POST: leakage recovery, [llength $candidates] LVT cells off the clock network,\
    [dict size $swapped] with $threshold ps of setup at every pin to RVT"
  set back 0
  for {set pass 0} {$pass < 30} {incr pass} {
    set undo {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay max -slack_max $floor -scenes $corner \
          -group_path_count 10000 -endpoint_path_count 5] {
        foreach point [get_property $path_end points] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {$iterm ne "" && $iterm ne "NULL" && [dict exists $swapped [[$iterm getInst] getName]]} {
            dict set undo [[$iterm getInst] getName] 1
          }
        }
      }
      foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -scenes $corner \
          -group_path_count 10000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
        if {$iterm ne "" && $iterm ne "NULL" && [dict exists $swapped [[$iterm getInst] getName]]} {
          dict set undo [[$iterm getInst] getName] 1
        }
      }
    }
    if {![dict size $undo]} {
      break
    }
    foreach name [dict keys $undo] {
      set inst [$block findInst $name]
      regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt
      $inst swapMaster [$db findMaster $lvt]
      dict unset swapped $name
      incr back
    }
    puts "ECO-POST: leakage recovery, pass $pass: [dict size $undo] back to LVT"
  }
  if {[dict size $undo]} {
    puts "ECO-POST: leakage recovery stopped after 30 passes, with swaps undone in the last"
  }
  puts "ECO-POST: leakage recovery, [dict size $swapped] cells on RVT, $back of the swaps undone"
  return [dict size $swapped]
}
