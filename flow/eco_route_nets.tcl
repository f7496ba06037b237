# Routing of named nets on a routed block, every other wire kept as it is

# Started on a routed database, the detailed router works over the whole die again from every
# guide (runs/r17_eco_routing.rst), which moves hold on untouched paths by several picoseconds
# (r23: -1.6 ps at FF before the ECO's routing round, -5.9 ps after it). Here every other routed
# signal net is held for the time of the route: its wire is detached and copied as special
# wires, with the router's patches from a DEF of the block, its instance pins are disconnected
# and the net is made special, so that the global and detailed routers see it as a fixed
# obstruction and route only the named nets. The other nets lose their guides. The wires are
# then attached again, the pins connected and the copies removed, and each held net's wire is
# compared with the one before by length and entry count; any difference stops the stage.

set ::eco_route_dir [file dirname [file normalize [info script]]]

# The router's patches of each routed net, {net {layer x1 y1 x2 y2 ...}}, read from a DEF of the
# block (flow/def_patches.py), since the wire path iterator does not return them. Without them
# the held copies lacked 110,335 small rectangles, and r24's routes met them with 50 corner
# spacing and end-of-line violations in sign-off's routing check.
proc eco_patches {def} {
  write_def $def
  set patches {}
  foreach line [split [exec python3 [file join $::eco_route_dir def_patches.py] $def 2>@ stderr] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line net layer x1 y1 x2 y2
    dict lappend patches $net [list $layer $x1 $y1 $x2 $y2]
  }
  file delete $def
  return $patches
}

# The shapes of a wire as special boxes
proc eco_wire_to_swire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set point [odb::dbWirePathShape_point_get $shape]
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  return $count
}

# A fingerprint of a wire: its length and its number of entries
proc eco_wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

# Route the named nets; route_args are the detailed router's arguments, with -output_drc.
# Returns the number of nets routed and the nets of the violations that the router left.
proc eco_route_nets {names route_args} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name to be routed is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set targets $name $net
  }

  # Every other routed signal net becomes a fixed obstruction, patches included.
  set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  set patches [eco_patches [file rootname $report].def]
  set tech [[ord::get_db] getTech]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [dict exists $targets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set held [$net getName] [list $net [eco_wire_print $net]]
    incr shapes [eco_wire_to_swire $net]
    if {[dict exists $patches [$net getName]]} {
      set swire [lindex [$net getSWires] 0]
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
      }
    }
    set pins [list [$net getITerms] {}]
    set wire [$net getWire]
    $wire detach
    dict lappend held [$net getName] $pins $wire
    foreach iterm [lindex $pins 0] {
      $iterm disconnect
    }
    foreach bterm [lindex $pins 1] {
      $bterm disconnect
    }
    $net setSpecial
  }
  # The detailed router reads the guides of special nets too and stops where they no longer
  # meet the pins (DRT-0218), so only the named nets keep guides, which global routing writes.
  foreach net [$block getNets] {
    if {![dict exists $targets [$net getName]]} {
      $net clearGuides
    }
  }
  puts "ECO: routing [dict size $targets] nets, [dict size $held] routed nets held as fixed shapes ($shapes shapes)"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  detailed_route {*}$route_args

  # The held nets again as they were
  set changed 0
  dict for {name entry} $held {
    lassign $entry net print pins wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [lindex $pins 0] {
      $iterm connect $net
    }
    foreach bterm [lindex $pins 1] {
      $bterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      error "eco: held net [$net getName] has a new wire"
    }
    $wire attach $net
    if {[eco_wire_print $net] ne $print} {
      puts "ECO: held net $name changed: $print to [eco_wire_print $net]"
      incr changed
    }
  }
  if {$changed} {
    error "eco: $changed held nets changed while the named nets were routed"
  }
  dict for {name net} $targets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: net $name was not routed"
    }
  }

  # Violations that the router left, from its report: a held net cannot move out of the way, so
  # the nets on both sides are returned for a route of their own.
  set violations {}
  if {![file exists $report]} {
    error "eco: the detailed router wrote no report ($report)"
  }
  set input [open $report r]
  set count 0
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
          lappend violations $name
        }
      }
    }
  }
  close $input
  puts "ECO: the router left $count violations"
  return [list [dict size $targets] [lsort -unique $violations]]
}
