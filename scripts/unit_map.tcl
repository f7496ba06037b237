# Instance boxes by unit, for scripts/unit_map.py (env VSD_ODB, VSD_BOXES)

read_db $::env(VSD_ODB)
set block [ord::get_db_block]
set out [open $::env(VSD_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# cells and macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [$master isBlock] } {
    set unit macro
  } elseif { ![regexp {^(u_[a-z_]+)[./]} $name -> unit] } {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
