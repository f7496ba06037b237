# Floorplan and scan rules on a placed database (VSD_ODB, default the main run's 3_place.odb)

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/vsd/base
set odb_file [expr {[info exists ::env(VSD_ODB)] ? $::env(VSD_ODB) : "$results/3_place.odb"}]
set synth_file [expr {[info exists ::env(VSD_SYNTH_ODB)] ? $::env(VSD_SYNTH_ODB) : "[file dirname $odb_file]/1_synth.odb"}]
set config_file [expr {[info exists ::env(VSD_FLOW_CONFIG)] ? $::env(VSD_FLOW_CONFIG) : "$root/flow/config.mk"}]

set failures 0
proc rule {name passed detail} {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A rule whose body stops with an error could not be evaluated, which counts as a failure.
proc evaluate {name body} {
  if { [catch {uplevel 1 $body} message] } {
    rule $name 0 "not evaluated ($message)"
  }
}

# Flow settings
set settings {}
evaluate settings {
  set handle [open $config_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
      dict set settings $key $value
    }
  }
  close $handle
}
proc setting {key} {
  global settings
  if { ![dict exists $settings $key] } {
    error "$key is not set in the flow configuration"
  }
  return [dict get $settings $key]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at floorplan
# The outline was sized from the synthesized area at 54% at RTL freeze (fa94c73) and is fixed
# since, as the specification's die-area limit holds it. The die must be the flow's DIE_AREA
# within that limit, and the utilization that the current RTL gives on it is reported.
evaluate utilization {
  set target [setting VSD_CORE_UTILIZATION]
  if { ![file exists $synth_file] } {
    error "no synthesized database $synth_file"
  }
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_file
  set area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  lassign [setting DIE_AREA] x0 y0 x1 y1
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set frozen [expr {abs([um [$die dx]] - ($x1 - $x0)) < 0.001 && abs([um [$die dy]] - ($y1 - $y0)) < 0.001}]
  rule utilization [expr {$target == 54 && $frozen && $die_area <= 24390.0}] \
    [format "die %.3f x %.3f um (%.0f um2, frozen outline %s x %s, at most 24390), %.1f%% of the %.0f um2 core (54%% at RTL freeze)" \
      [um [$die dx]] [um [$die dy]] $die_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $utilization $core_area]
}

# Outline
evaluate outline {
  set width [um [$die dx]]
  set height [um [$die dy]]
  rule outline [expr {abs($width - 2.0 * $height) < 0.01}] \
    [format "die %.3f x %.3f um, north edge long" $width $height]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc find_macro {unit wrapper} {
  global macros
  foreach inst $macros {
    set path [split [$inst getName] "./"]
    if { [lsearch -exact $path $unit] >= 0 && [lsearch -exact $path $wrapper] >= 0 } {
      return $inst
    }
  }
  error "no macro for $unit/$wrapper"
}

# The edge that holds a macro's signal pins, found from its pin shapes as placed
proc pin_edge {inst} {
  set box [$inst getBBox]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] } {
      incr west
    } else {
      incr east
    }
  }
  if { $west && !$east } {
    return west
  } elseif { $east && !$west } {
    return east
  }
  return mixed
}

evaluate macro_count {
  rule macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"
}

evaluate macros_in_core {
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend outside [$inst getName]
    }
  }
  rule macros_in_core [expr {![llength $outside]}] [expr {[llength $outside] ? "outside: $outside" : "all [llength $macros] inside the core"}]
}

# Keep-outs
# No row may reach into a macro's halo. Cells are held to it too once they are legalized, from
# detailed placement on; global placement still lets cells overlap.
set legalized [regexp {^(3_5|3_place|[4-6]_)} [file tail $odb_file]]
evaluate halos {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  proc in_halo {box macro halo_x halo_y} {
    set keep [$macro getBBox]
    return [expr {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                  [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y}]
  }
  set rows 0
  foreach row [$block getRows] {
    foreach macro $macros {
      if { [in_halo [$row getBBox] $macro $halo_x $halo_y] } {
        incr rows
      }
    }
  }
  set cells 0
  set example ""
  if { $legalized } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      foreach macro $macros {
        if { [in_halo [$inst getBBox] $macro $halo_x $halo_y] } {
          incr cells
          set example "[$inst getName] at [$macro getName]"
        }
      }
    }
  }
  set scope [expr {$legalized ? "rows and cells" : "rows (cells not legalized yet)"}]
  rule halos [expr {!$rows && !$cells}] \
    [expr {$rows || $cells ? "$rows rows and $cells cells inside a halo[expr {$cells ? ", such as $example" : ""}]" : "$scope clear of the [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um halos"}]
}

evaluate macro_orientation {
  set turned {}
  foreach inst $macros {
    if { [$inst getOrient] ni {R0 MY MX R180} } {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  rule macro_orientation [expr {![llength $turned]}] [expr {[llength $turned] ? "turned: $turned" : "no macro turned by 90 degrees"}]
}

evaluate bb0_mirrored {
  set buffer0 [find_macro u_blk_buf u_ram0]
  rule bb0_mirrored [expr {[$buffer0 getOrient] eq "MY"}] "BB0 [$buffer0 getOrient], pins on its [pin_edge $buffer0] edge"
}

# West member faces east, east member faces west, side by side with overlapping rows
proc facing {name west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set beside [expr {[$west_box xMax] < [$east_box xMin] &&
                    [$west_box yMin] < [$east_box yMax] && [$east_box yMin] < [$west_box yMax]}]
  rule $name [expr {$beside && [pin_edge $west] eq "east" && [pin_edge $east] eq "west"}] \
    "[$west getName] pins [pin_edge $west], [$east getName] pins [pin_edge $east], channel [format %.2f [um [expr {[$east_box xMin] - [$west_box xMax]}]]] um"
}
evaluate input_buffer_facing {
  facing input_buffer_facing [find_macro u_in_fifo u_ram_lo] [find_macro u_in_fifo u_ram_hi]
}
evaluate block_buffer_facing {
  facing block_buffer_facing [find_macro u_blk_buf u_ram0] [find_macro u_blk_buf u_ram1]
}
evaluate history_facing {
  facing history_facing [find_macro u_pos_pred u_hist_a] [find_macro u_pos_pred u_hist_b]
}
# The third history macro is stacked on one of the facing pair, with the same pin edge.
evaluate history_third {
  set third [find_macro u_pos_pred u_hist_c]
  set stacked {}
  foreach other [list [find_macro u_pos_pred u_hist_a] [find_macro u_pos_pred u_hist_b]] {
    if { [[$other getBBox] xMin] == [[$third getBBox] xMin] && [pin_edge $other] eq [pin_edge $third] } {
      lappend stacked [$other getName]
    }
  }
  rule history_third [expr {[llength $stacked] == 1}] "[$third getName] pins [pin_edge $third], stacked on [expr {[llength $stacked] ? $stacked : {none}}]"
}

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no pin $name"
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    error "$name has [llength $pins] pin shapes"
  }
  set boxes [[lindex $pins 0] getBoxes]
  return [lindex $boxes 0]
}

# Each group on the north edge, west of the next one, with every bus in ascending bit order
evaluate north_pins {
  set groups {in_ ref_ out_}
  set positions {}
  set bad {}
  set spans {}
  foreach group $groups {
    set low {}
    set high {}
    set previous {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { ![string match ${group}* $name] } {
        continue
      }
      set box [pin_box $name]
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if { [$box yMax] != [$die yMax] || $layer ni {M5 M7} } {
        lappend bad "$name $layer"
      }
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
      if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
        dict set positions $bus $bit $x
      }
    }
    lappend spans [list $group $low $high]
  }
  set order_ok 1
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if { [lindex $spans $i 1] <= [lindex $spans [expr {$i - 1}] 2] } {
      set order_ok 0
    }
  }
  set ascending 1
  dict for {bus bits} $positions {
    set last -1
    foreach bit [lsort -integer [dict keys $bits]] {
      if { [dict get $bits $bit] <= $last } {
        set ascending 0
        lappend bad "$bus\[$bit\] out of order"
      }
      set last [dict get $bits $bit]
    }
  }
  set detail [join [lmap span $spans {format "%s %.1f-%.1f um" [lindex $span 0] [um [lindex $span 1]] [um [lindex $span 2]]}] ", "]
  rule north_pins [expr {![llength $bad] && $order_ok && $ascending}] \
    "[expr {[llength $bad] ? "wrong: [lrange $bad 0 4] " : ""}]$detail, on M5 and M7, bits west to east"
}

evaluate west_pins {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![regexp {^(reg_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)} $name] } {
      continue
    }
    incr count
    set box [pin_box $name]
    if { [$box xMin] != [$die xMin] } {
      lappend bad $name
    }
  }
  rule west_pins [expr {![llength $bad] && $count == 111}] \
    "$count pins[expr {[llength $bad] ? ", off the west edge: [lrange $bad 0 4]" : " on the west edge"}]"
}

# Routing layers
evaluate routing_layers {
  set top [setting MAX_ROUTING_LAYER]
  set top_level [[[$block getTech] findLayer $top] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
          lappend above [$bterm getName]
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend above [$net getName]
        break
      }
    }
  }
  rule routing_layers [expr {$top eq "M7" && ![llength $above]}] \
    "MAX_ROUTING_LAYER $top[expr {[llength $above] ? ", above it: [lrange [lsort -unique $above] 0 4]" : ", no signal wire or pin above it"}]"
}

# Scan
# Every flop must be a scan flop on scan_en, every clock gate must pass the clock in test, and
# the chains are counted from scan_in to scan_out through SI and QN.

# The port that drives a net, through the buffers that port buffering and repair insert
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# A lockup latch takes a scan flop's QN and feeds only scan inputs.
proc lockup_latch {inst} {
  set from_flop 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      set from_flop 1
    }
  }
  set net [[$inst findITerm Q] getNet]
  if { !$from_flop || $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {SI A} } {
      return 0
    }
  }
  return 1
}

evaluate scan_flops {
  set plain {}
  set lockups 0
  set off_enable 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match DLL* $master] && [lockup_latch $inst] } {
      incr lockups
    } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
      lappend plain [$inst getName]
    } elseif { [string match SDF* $master] } {
      incr flops
      if { [driving_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
        incr off_enable
      }
    }
  }
  set gates_off 0
  set gates 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr gates
      if { [driving_port [[$inst findITerm SE] getNet]] ni {scan_en scan_mode} } {
        incr gates_off
      }
    }
  }
  rule scan_flops [expr {![llength $plain] && !$off_enable && !$gates_off && $flops > 0}] \
    "$flops scan flops ([llength $plain] plain, $off_enable off scan_en), $lockups lockup latches, $gates clock gates ($gates_off without a test enable)"
}

# The next scan flop or lockup latch of a chain, and the net after it. The search runs
# breadth-first through buffers, inverters and hold delay cells, since a flop's QN also feeds
# its functional loads through buffers. Hold repair strings up to a dozen buffers on one hop
# (r16), so the search goes 32 cells deep.
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") } {
          set output [expr {[string match SDF* $master] ? "QN" : "Q"}]
          return [list $inst [[$inst findITerm $output] getNet]]
        }
        if { [regexp {^(BUF|INV|HB)} $master] && $pin eq "A" } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Whether a net reaches the named port through buffers, inverters and hold delay cells
proc reaches_port {net name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if { [$bterm getName] eq $name } {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

evaluate scan_chains {
  set chains 0
  set lengths {}
  for {set i 0} {$i < 16} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set flops 0
    set seen {}
    while { $net ne "NULL" } {
      set step [chain_step $net]
      if { ![llength $step] } {
        break
      }
      lassign $step inst net
      if { [dict exists $seen [$inst getName]] } {
        break
      }
      dict set seen [$inst getName] 1
      if { [string match SDF* [[$inst getMaster] getName]] } {
        incr flops
      }
    }
    set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$i\]"]}]
    if { $ends_at_port && $flops > 0 } {
      incr chains
      lappend lengths $flops
    }
  }
  rule scan_chains [expr {$chains == 16}] "$chains of 16 chains run from scan_in to scan_out[expr {[llength $lengths] ? " (lengths [lsort -integer $lengths])" : ""}]"
}

puts "check_floorplan: $failures failed"
if { $failures } {
  exit 1
}
