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
  if { ![llength $leaves] } {
    error "cts: no register leaf below $root_name for $inst_name/$pin_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set key "$inst_name $root_name"
  if { ![dict exists $macro_buffers $key] } {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net buffer
      set box [$buffer getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if { $best eq "" || $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set name "clkmacro_[dict size $macro_buffers]_$root_name"
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    # Beside the pin, outside the macro and its halo; detailed placement finds the site.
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

# Setup, then hold
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars from all
# other repair. Every macro input needs about 50 ps of hold, several plain buffers' worth, and
# with buffers alone the repair reached its buffer limit.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper -hold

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
