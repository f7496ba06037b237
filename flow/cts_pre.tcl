# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4 up, and M5 has 19.
set_wire_rc -clock -layer M5

# Clock gate splitting
# Some gates drive registers spread over 150 um of the core, such as a bit of every bank entry.
# Each gate is split by halving its registers along the longer side until every group fits in
# a 40 um square or holds at most 8 registers, and each copy is placed at its group's centre.
set group_span [expr {40 * $dbu}]
set group_size 8

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {sinks span size} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] <= $size || ($width <= $span && $height <= $span) } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
                 [split_groups [lrange $sorted $half end] $span $size]]
}

# The architectural gates (u_gate_*) each stand at the centre of their own subtree, which the
# tree builder buffers, so they are not split.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match *u_gate_* [$inst getName]] } {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks [list $iterm {*}[sink_center $iterm]]
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set groups [split_groups $sinks $group_span $group_size]
  set master [$gate getMaster]
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if { $k == 0 } {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$k"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$k"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "Clock gates: [llength $gates] gates, $copies copies added"

# Macro clock pins
# The tree builder gives macro clock pins a tree of their own, which arrived about 150 ps ahead
# of the registers. The pins are taken off the clock here, and cts_post.tcl joins each of them to
# the register tree's nearest leaf.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    # on a clock port, or behind a clock gate
    set on_clock 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] in {clk cfg_clk} } {
        set on_clock 1
      }
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        set on_clock 1
      }
    }
    if { $on_clock } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins set aside"
