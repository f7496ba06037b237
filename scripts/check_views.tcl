# Abstract LEF and Liberty read back and held to the routed block

source [file join [file dirname [file normalize [info script]]] view_common.tcl]

set odb_path [required_setting VSD_ODB]
set views [required_setting VSD_VIEWS]
set block [open_database $odb_path]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc problem {message} {
  global failures
  puts "ERROR: $message"
  incr failures
}

proc boxes_of {shapes} {
  set found {}
  foreach shape $shapes {
    lappend found "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [lsort $found]
}

# LEF
set lef_path [file join $views vsd.lef]
if {[catch {read_lef $lef_path} message]} {
  fail "cannot read $lef_path: $message"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[file tail [$lib getName]] eq "vsd.lef" || [string match *vsd* [$lib getName]]} {
    set candidate [$lib findMaster vsd]
    if {$candidate ne "NULL"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  fail "$lef_path has no macro vsd"
}
if {[$master getType] ne "BLOCK"} {
  problem "vsd is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  problem "vsd is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

# Signal pins as placed
set edges [dict create north {M5 M7} west {M4 M6}]
set count [dict create north 0 west 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    problem "no LEF pin for $name"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    lappend placed {*}[boxes_of [$bpin getBoxes]]
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[boxes_of [$mpin getGeometry]]
  }
  if {[lsort $placed] ne [lsort $written]} {
    problem "$name is at {$written} in the LEF, at {$placed} in the block"
    continue
  }
  lassign [lindex $placed 0] layer x0 y0 x1 y1
  if {$y1 == [$die yMax]} {
    set edge north
  } elseif {$x0 == [$die xMin]} {
    set edge west
  } else {
    problem "$name is on neither the north nor the west edge"
    continue
  }
  if {$layer ni [dict get $edges $edge]} {
    problem "$name is on $layer at the $edge edge"
  }
  dict incr count $edge
}
puts "signal pins: [dict get $count north] north on M5 and M7, [dict get $count west] west on M4 and M6"

# Supply pins are the M9 straps
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    problem "no LEF pin for $name"
    continue
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[boxes_of [$mpin getGeometry]]
  }
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps "M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set layers [lsort -unique [lmap box $written {lindex $box 0}]]
  if {$layers ne "M9"} {
    problem "$name has shapes on $layers"
  }
  if {[lsort $written] ne [lsort $straps]} {
    problem "$name has [llength $written] shapes in the LEF and [llength $straps] M9 straps in the block"
  }
  puts "$name: [llength $written] M9 straps"
}

# Obstructions
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer] || $whole ni [dict get $blocked $layer]} {
    problem "$layer is not obstructed over the whole block"
  }
}
if {![dict exists $blocked M8]} {
  problem "M8 has no obstruction, though the supply via stacks land on it"
}
foreach layer [dict keys $blocked] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
    problem "obstruction on $layer"
  }
}
puts "obstructions: M1 to M7 whole, [llength [dict get $blocked M8]] pads on M8"

# Liberty of each corner
set ports [lsort [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
foreach library [concat {*}[lmap corner $corners {list vsd_$corner vsd_${corner}_early}]] {
  set lib_path [file join $views $library.lib]
  if {[catch {read_liberty $lib_path} message]} {
    problem "cannot read $lib_path: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library/vsd]
  if {[llength $cell] == 0} {
    problem "$lib_path has no cell vsd in library $library"
    continue
  }
  set names [lmap pin [get_lib_pins -quiet $library/vsd/*] {get_name $pin}]
  set pins [lsort [lmap name $names {
    expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}
  }]]
  if {$pins ne $ports} {
    set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
    problem "$lib_path: pins missing {[lrange $missing 0 4]}, pins not in the block {[lrange $extra 0 4]}"
  }
  puts "$lib_path: cell vsd with [llength $pins] pins"
}

if {$failures} {
  fail "$failures problem(s) in the views"
}
puts "views read back and agree with [file tail $odb_path]"
