# Damaged copy of a placed database (VSD_ODB to VSD_DAMAGED_ODB), on which the floorplan checks must fail

read_db $::env(VSD_ODB)
set block [ord::get_db_block]

# History macro b turned by 90 degrees, and history macro a moved 5 nm off its pin tracks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_hist_b* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "damaged: [$inst getName] now [$inst getOrient] at [$inst getLocation]"
  }
  if { [[$inst getMaster] isBlock] && [string match *u_hist_a* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 5}]
    $inst setPlacementStatus FIRM
    puts "damaged: [$inst getName] now at [$inst getLocation]"
  }
}

# First compressed-stream pin moved from the north edge to the west edge
set bterm [$block findBTerm {in_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box xMax] - [$box xMin]}]
set length [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 20000 $length [expr {20000 + $height}]
$pin setPlacementStatus PLACED
puts "damaged: in_data\[0\] moved to the west edge"

# One scan flop cut out of its chain, and its SE taken off scan_en
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    [$inst findITerm SE] disconnect
    puts "damaged: [$inst getName] SI and SE open"
    break
  }
}

# Die one placement row taller than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
puts "damaged: die now [expr {[$die dy] + 270}] dbu tall"

write_db $::env(VSD_DAMAGED_ODB)
