# Threshold-voltage swaps of the ECO stage, sourced by flow/eco.tcl before its routing round
# and on the routed wires after it, and by flow/eco_vt.tcl

# A driver of a pin over the slew limit moves to its SLVT twin where slvt_allowed lets it, so do the cells of paths short
# of setup, and the cell that drives an endpoint short of hold to its RVT twin, a round at a
# time up the path. Twins share the footprint, so every wire stays as it is. Hold swaps that
# cost setup are undone. When nothing is left to repair, the stage ends here and nothing is
# routed again (on r10 the routing round did not converge, runs/r10_fanout_bound.rst).
proc swap_twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master } {
    return ""
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if { $twin_master eq "NULL" } {
    return ""
  }
  $inst swapMaster $twin_master
  return $master
}
proc report_lines {command} {
  utl::teeStringBegin
  eval $command
  return [split [utl::teeStringEnd] "\n"]
}
proc pin_driver {iterm} {
  if { $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      return [$driver getInst]
    }
  }
  return ""
}
proc db_iterm {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return ""
  }
  return [sta::sta_to_db_pin $pin]
}
# Whether a cell may stand on SLVT: no clock gate, no driver of a clock net, and a register only
# behind a clock gate (the same trace as scripts/check_vt.tcl: up the clock pin through buffers
# and inverters)
proc slvt_allowed {inst} {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 0
    }
  }
  if { ![regexp {^(SDF|DFF|DLL)} $master] } {
    return 1
  }
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set driver [pin_driver $iterm]
    if { $driver eq "" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc vt_swaps {} {
  set block [ord::get_db_block]
  set swaps {}
  foreach line [report_lines {report_check_types -max_slew -violators}] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      set driver [pin_driver [db_iterm $pin_name]]
      if { $driver ne "" && ![dict exists $swaps [$driver getName]] && [slvt_allowed $driver] } {
        set old [swap_twin $driver SL]
        if { $old ne "" } {
          dict set swaps [$driver getName] [list $old slew]
        }
      }
    }
  }

  # Every cell on a path within the setup margin moves to its SLVT twin, the capturing register
  # and the cells that slvt_allowed refuses excepted, a round at a time until no path is left inside the margin. In
  # r16 the extracted wires took 114 endpoints from +0.1 ps at global route to -63.4 ps, on
  # select nets that placement had buffered with BUFx3 chains at 150 to 200 ps of slew.
  set setup_margin 8.0
  for {set round 0} {$round < 6} {incr round} {
    set cells {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -scenes $corner \
          -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [lrange [get_property $path_end points] 0 end-1] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if { $iterm ne "" && $iterm ne "NULL" } {
            dict set cells [[$iterm getInst] getName] 1
          }
        }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      if { [dict exists $swaps $name] || ![slvt_allowed $inst] } {
        continue
      }
      set old [swap_twin $inst SL]
      if { $old ne "" } {
        dict set swaps $name [list $old setup]
        incr count
      }
    }
    puts "ECO: setup round $round, [dict size $cells] cells on paths within $setup_margin ps, $count to SLVT"
    if { !$count } {
      break
    }
  }
  set setup_floor [tcl::mathfunc::min 0.0 [sta::worst_slack -max]]

  for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay min -slack_max 0 -scenes $corner \
          -group_path_count 100 -endpoint_path_count 1] {
        lappend ends [sta::sta_to_db_pin [get_property $path_end endpoint]]
      }
    }
    set ends [lsort -unique $ends]
    if { ![llength $ends] } {
      break
    }
    foreach end_iterm $ends {
      # up the path to the first cell that is no register, clock cell or RVT already
      set driver [pin_driver $end_iterm]
      for {set step 0} {$step < $round + 1 && $driver ne ""} {incr step} {
        set master [[$driver getMaster] getName]
        if { [regexp {^(SDF|DFF|DLL|ICG)} $master] } {
          set driver ""
          break
        }
        if { [string match *_ASAP7_75t_L $master] && ![dict exists $swaps [$driver getName]] } {
          break
        }
        set driver [pin_driver [$driver findITerm A]]
      }
      if { $driver ne "" && [string match *_ASAP7_75t_L [[$driver getMaster] getName]] } {
        set old [swap_twin $driver R]
        if { $old ne "" } {
          dict set swaps [$driver getName] [list $old hold]
        }
      }
    }
  }
  if { [sta::worst_slack -max] < $setup_floor } {
    dict for {name entry} $swaps {
      if { [lindex $entry 1] eq "hold" } {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $entry 0]]
        dict unset swaps $name
      }
    }
    puts "ECO: the hold swaps cost setup and were undone"
  }
  dict for {name entry} $swaps {
    puts "ECO: [lindex $entry 1] swap $name [lindex $entry 0] to [[[$block findInst $name] getMaster] getName]"
  }
  return $swaps
}
