# Threshold-voltage rules and the last hold misses on the routed database of the ECO stage
#
# Twins of the same footprint only, so every wire stays as the ECO's routing round left it.
# 1. Clock gates, clock buffers and registers that no clock gate stops go back from SLVT to LVT,
#    since their leakage counts in the idle figure (plan, power targets). On r19 a setup swap of
#    the ECO stage on its routed wires took the always-clocked u_regs.tab_desc_a[0] to SLVT.
#    The ECO's swaps now follow the same rule (slvt_allowed in flow/eco_swaps.tcl), so this step
#    finds nothing unless a database from before that change is read.
# 2. Paths that step 1 leaves short of setup get SLVT on their other cells.
# 3. A hold endpoint within the margin whose launching register drives it with no cell between,
#    which the ECO's hold swaps leave alone, gets that register's RVT twin where the register's
#    outputs have setup to spare. Where the register and every cell between are RVT already, the
#    buffer that drives the register's clock pin gets its RVT twin, if every register on that
#    clock net has setup to spare at its outputs and hold to spare at its inputs. On r19 one path
#    missed by 0.3 ps at FF (s11), from u_in_fifo.port_data[31] through six RVT cells.
# Hold swaps that cost setup below the floor, or worsen the worst hold, are undone.

source $::env(SCRIPTS_DIR)/util.tcl
if { ![file exists $::env(VSD_ECO_SPEF)] } {
  error "eco_vt: no parasitics of the ECO's routed database ($::env(VSD_ECO_SPEF))"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSD_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VSD_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(VSD_FUNC_SDC)
source [file join [file dirname [info script]] eco_swaps.tcl]
set block [ord::get_db_block]

set hold_margin 2.0
set setup_margin 2.0
set setup_spare 25.0
set hold_spare 8.0

proc worst {delay} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner] {
      lappend slacks [get_property $path_end slack]
    }
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}
proc figures {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [list setup [worst max] hold [worst min] \
    "setup endpoints" [sta::endpoint_violation_count max] "hold endpoints" [sta::endpoint_violation_count min]]
}

set before [figures]
set swaps {}

# 1. SLVT rule
foreach inst [$block getInsts] {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![slvt_allowed $inst] } {
    set old [swap_twin $inst L]
    if { $old ne "" } {
      dict set swaps [$inst getName] [list $old rule]
    }
  }
}

# 2. Setup on the paths that step 1 slowed
for {set round 0} {$round < 4} {incr round} {
  set count 0
  set cells {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [lrange [get_property $path_end points] 0 end-1] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if { $iterm ne "" && $iterm ne "NULL" } {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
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
  if { !$count } {
    break
  }
}
set setup_floor [tcl::mathfunc::min 0.0 [worst max]]
set hold_floor [worst min]

# 3. Hold at launching registers
set hold_swaps {}
for {set round 0} {$round < 3} {incr round} {
  set count 0
  # Path objects do not outlive a swap, so the endpoints are listed first.
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -scenes $corner \
        -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
        [sta::sta_to_db_pin [get_property $path_end endpoint]]]
    }
  }
  foreach end $ends {
    lassign $end end_name end_slack end_iterm
    if { 1 } {
      if { $end_iterm eq "" || $end_iterm eq "NULL" } {
        continue
      }
      set driver [pin_driver $end_iterm]
      set clock_leaf ""
      if { $driver ne "" && ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
        # up through cells that are RVT already to the launching register
        set cell $driver
        set driver ""
        for {set step 0} {$step < 16} {incr step} {
          set master [[$cell getMaster] getName]
          if { [regexp {^(SDF|DFF)} $master] } {
            if { [string match *_ASAP7_75t_R $master] } {
              set clock_leaf [pin_driver [$cell findITerm CLK]]
            }
            break
          }
          if { ![string match *_ASAP7_75t_R $master] || [$cell findITerm A] eq "NULL" } {
            break
          }
          set cell [pin_driver [$cell findITerm A]]
          if { $cell eq "" } {
            break
          }
        }
      } elseif { $driver ne "" && [string match *_ASAP7_75t_R [[$driver getMaster] getName]] } {
        set clock_leaf [pin_driver [$driver findITerm CLK]]
        set driver ""
      }
      if { $clock_leaf ne "" } {
        set master [[$clock_leaf getMaster] getName]
        if { ![string match BUF*_ASAP7_75t_L $master] || [dict exists $swaps [$clock_leaf getName]] } {
          continue
        }
        set setup 1e9
        set hold 1e9
        foreach iterm [[[$clock_leaf findITerm Y] getNet] getITerms] {
          set sink [$iterm getInst]
          if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]] } {
            continue
          }
          foreach pin [$sink getITerms] {
            if { [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND CLOCK} } {
              continue
            }
            set sta_pin [sta::find_pin [$sink getName]/[[$pin getMTerm] getName]]
            if { [$pin isOutputSignal] } {
              set setup [tcl::mathfunc::min $setup [get_property $sta_pin slack_max]]
            } elseif { [[$pin getMTerm] getName] in {D SI} } {
              set hold [tcl::mathfunc::min $hold [get_property $sta_pin slack_min]]
            }
          }
        }
        if { $setup < $setup_spare || $hold < $hold_spare } {
          puts [format "ECO-VT: hold %.1f ps at %s, clock buffer %s kept, %.1f ps of setup and %.1f ps of hold on its registers" \
            $end_slack $end_name [$clock_leaf getName] $setup $hold]
          continue
        }
        set old [swap_twin $clock_leaf R]
        if { $old ne "" } {
          dict set swaps [$clock_leaf getName] [list $old hold]
          dict set hold_swaps [$clock_leaf getName] $old
          incr count
        }
        continue
      }
      if { $driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]
           || [dict exists $swaps [$driver getName]] } {
        continue
      }
      set spare 1e9
      foreach iterm [$driver getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set slack [get_property [sta::find_pin [$driver getName]/[[$iterm getMTerm] getName]] slack_max]
          set spare [tcl::mathfunc::min $spare $slack]
        }
      }
      if { $spare < $setup_spare } {
        puts [format "ECO-VT: hold %.1f ps at %s, launching register %s kept, %.1f ps of setup" \
          $end_slack $end_name [$driver getName] $spare]
        continue
      }
      set old [swap_twin $driver R]
      if { $old ne "" } {
        dict set swaps [$driver getName] [list $old hold]
        dict set hold_swaps [$driver getName] $old
        incr count
      }
    }
  }
  if { !$count } {
    break
  }
}
if { [worst max] < $setup_floor || [worst min] < $hold_floor } {
  dict for {name old} $hold_swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
    dict unset swaps $name
  }
  puts "ECO-VT: the hold swaps cost setup or hold elsewhere and were undone"
}

set after [figures]
dict for {name entry} $swaps {
  puts "ECO-VT: [lindex $entry 1] swap $name [lindex $entry 0] to [[[$block findInst $name] getMaster] getName]"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set counts [dict create rule 0 setup 0 hold 0]
dict for {name entry} $swaps {
  dict incr counts [lindex $entry 1]
}
set summary [list "ECO-VT: swaps: [dict get $counts rule] off SLVT by rule, [dict get $counts setup] to SLVT for setup, [dict get $counts hold] launching registers or their clock buffers to RVT for hold" \
  [format "ECO-VT: %-16s %10s %10s" figure before after]]
foreach key [dict keys $before] {
  lappend summary [format "ECO-VT: %-16s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
set report [open $::env(REPORTS_DIR)/5_5_eco_vt.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
