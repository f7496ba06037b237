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

# The net of a name as the router's reports give it, with or without the escapes of a bus bit
# (the database names u_in_fifo.port_data\[36\] so): the router's violations and its check name
# nets whose brackets a list parse has unescaped, and a comparison with the database's names then
# missed them (r26: a corner-spacing marker with u_in_fifo.port_data[36], which eco-post had
# routed, was dropped as one between two held nets).
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\\" "" "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  return $net
}

# A fingerprint of a wire: its length and its number of entries
proc eco_wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

# One route of the named nets with every other routed net held, once in a session: a second
# global route in one session left guides that missed the pins (DRT-0218), and a second detailed
# route left shorts with the pins of held nets (r25, 37 shorts). route_args are the detailed
# router's arguments, with -output_drc. keepouts are boxes {layer x1 y1 x2 y2} in database units
# that are routing obstructions for the time of the route. Returns the number of nets routed and
# the nets of the violations that the router left.
proc eco_route_once {names route_args {keepouts {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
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
  set obstructions {}
  foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }

  # Every other routed signal net becomes a fixed obstruction, patches included.
  set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  set patches [eco_patches [file rootname $report].def]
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
  puts "ECO: routing [dict size $targets] nets, [dict size $held] routed nets held as fixed shapes ($shapes shapes),\
    [llength $obstructions] keep-out boxes"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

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
        if {[regexp {^net:(.+)$} $source -> name] && [set net [eco_find_net $name]] ne "NULL"} {
          lappend violations [$net getName]
        }
      }
    }
  }
  close $input
  puts "ECO: the router left $count violations"
  return [list [dict size $targets] [lsort -unique $violations]]
}

# Boxes of the tiles that the wires of the named nets cross, each tile eco_check_tile um wide and
# widened by eco_check_margin um on every side, in database units
set ::eco_check_tile 25.0
set ::eco_check_margin 1.0
proc eco_route_boxes {names} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set tile [expr {int($::eco_check_tile * $unit)}]
  set margin [expr {int($::eco_check_margin * $unit)}]
  set die [$block getDieArea]
  set tiles {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
          for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
            dict set tiles "$x $y" 1
          }
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign $key x y
    lappend boxes [list [expr {max([$die xMin], $x * $tile - $margin)}] \
      [expr {max([$die yMin], $y * $tile - $margin)}] \
      [expr {min([$die xMax], ($x + 1) * $tile + $margin)}] \
      [expr {min([$die yMax], ($y + 1) * $tile + $margin)}]]
  }
  return $boxes
}

# The router's own check (drt::check_drc, flow/eco_route_check.tcl) on the tiles that the named
# nets' wires cross, on the database as it stands with every held net restored. Returns the
# markers between two nets of which at least one is named: {type layer box {net net}}.
proc eco_route_markers {names stem} {
  set block [ord::get_db_block]
  set boxes [eco_route_boxes $names]
  if {![llength $boxes]} {
    return {}
  }
  set odb $stem.odb
  write_db $odb
  set output [open $stem.boxes w]
  puts $output [join $boxes "\n"]
  close $output
  set ::env(VSD_CHECK_ODB) $odb
  set ::env(VSD_CHECK_BOXES) $stem.boxes
  set ::env(VSD_CHECK_OUT) $stem.rpt
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    [file join $::eco_route_dir eco_route_check.tcl] >@ stdout 2>@ stderr
  set named {}
  foreach name $names {
    set net [eco_find_net $name]
    dict set named [expr {$net eq "NULL" ? $name : [$net getName]}] 1
  }
  set markers {}
  set seen {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    set input [open $stem.rpt.$index r]
    set text [read $input]
    close $input
    file delete $stem.rpt.$index
    set type ""
    set nets {}
    foreach line [split $text "\n"] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets {}
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set nets {}
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [eco_find_net $name]
            lappend nets [expr {$net eq "NULL" ? $name : [$net getName]}]
          }
        }
        set nets [lsort -unique $nets]
      } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $line -> x1 y1 x2 y2 layer]} {
        set ours [llength [lmap name $nets { if {![dict exists $named $name]} continue; set name }]]
        set key [list $type $layer $x1 $y1 $x2 $y2 $nets]
        if {[llength $nets] >= 2 && $ours && ![dict exists $seen $key]} {
          dict set seen $key 1
          lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] $nets]
        }
      } elseif {[string trim $line] ne ""} {
        error "eco_route_markers: line not understood in the router's check of box [lindex $boxes $index]: $line"
      }
    }
  }
  file delete $odb $stem.boxes
  puts "ECO: the router's check found [llength $markers] markers between a routed net and another net in [llength $boxes] tiles"
  return $markers
}

# Route the named nets on the database in_odb with every other routed net held, in passes, each
# in a session of its own (flow/eco_route_pass.tcl: eco_route_once, then the router's own check
# on the tiles that the routed wires cross, every net restored), and leave the result in out_odb.
# The router does not judge corner spacing and end-of-line rules between its wires and the held
# copies as it judges them between wires: on r25 (s17) it reported none after eco-post's last
# route, and sign-off's routing check found 65, each between an eco-post net and a held one; the
# router's check on r25 found none of them with the copies in place and all of them with the
# wires restored. Routing both nets of each marker again gave new markers with other held nets at
# about the same rate (93 nets routed, 45 markers). So each marker between a routed net and a
# held net that the router did not report becomes a keep-out box on its layer: the box between
# the two shapes, widened by eco_keepout_margin database units (20 nm, the corner-to-corner
# spacing of M2 and M3) on every side, so that it covers both corners of the held line end; with
# only the gap covered, the routed net moved one track and met the other corner (r26). The next
# pass routes the routed net alone again, with every keep-out found so far in this call and every
# other net held. A marker between two routed nets, or a violation that the router reported, has
# both nets routed again. Returns the number of nets routed and the nets of what the last pass
# left, both sides, for the next round.
set ::eco_route_passes 6
set ::eco_keepout_margin 20
proc eco_route_nets {in_odb out_odb names route_args} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set report_index [expr {[lsearch -exact $route_args -output_drc] + 1}]
  set report [lindex $route_args $report_index]
  set stem [file rootname $report]
  set routed {}
  set keepouts {}
  set left {}
  set current $names
  set input $in_odb
  for {set pass 0} {$pass < $::eco_route_passes && [llength $current]} {incr pass} {
    set args $route_args
    lset args $report_index "${stem}_$pass.rpt"
    set output "${stem}_$pass.odb"
    set file [open "${stem}_$pass.in" w]
    puts $file [list $current $args $keepouts]
    close $file
    set ::env(VSD_PASS_IN) $input
    set ::env(VSD_PASS_OUT) $output
    set ::env(VSD_PASS_TASK) "${stem}_$pass.in"
    set ::env(VSD_PASS_RESULT) "${stem}_$pass.out"
    file delete $::env(VSD_PASS_RESULT)
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
      [file join $::eco_route_dir eco_route_pass.tcl] >@ stdout 2>@ stderr
    set file [open $::env(VSD_PASS_RESULT) r]
    lassign [read $file] violations markers
    close $file
    if {$input ne $in_odb} {
      file delete $input
    }
    set input $output
    set now {}
    foreach name $current {
      dict set routed $name 1
      dict set now $name 1
    }
    set again {}
    set left {}
    set reported {}
    foreach name $violations {
      dict set again $name 1
      dict set reported $name 1
      lappend left $name
    }
    foreach marker $markers {
      lassign $marker type layer box nets
      puts "ECO: pass $pass, $type on $layer at [join $box { }] between [join $nets { and }]"
      set ours [lmap name $nets { if {![dict exists $now $name]} continue; set name }]
      foreach name $ours {
        dict set again $name 1
      }
      set seen [llength [lmap name $nets { if {![dict exists $reported $name]} continue; set name }]]
      if {[llength $ours] < [llength $nets] && $seen < [llength $nets]} {
        lassign $box x1 y1 x2 y2
        lappend keepouts [list $layer [expr {round($x1 * $unit) - $::eco_keepout_margin}] \
          [expr {round($y1 * $unit) - $::eco_keepout_margin}] [expr {round($x2 * $unit) + $::eco_keepout_margin}] \
          [expr {round($y2 * $unit) + $::eco_keepout_margin}]]
      }
      lappend left {*}$nets
    }
    puts "ECO: pass $pass routed [llength $current] nets; [llength $violations] nets in the router's violations,\
      [llength $markers] markers of its check, [dict size $again] nets to route again, [llength $keepouts] keep-out boxes"
    set current [dict keys $again]
  }
  file rename -force $input $out_odb
  set block [ord::get_db_block]
  set left [lmap name [lsort -unique [concat $left $current]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name
  }]
  return [list [dict size $routed] $left]
}
