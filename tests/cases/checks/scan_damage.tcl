# Damaged copy of a stitched database (VSD_ODB to VSD_DAMAGED_ODB), on which scan_shift.sh must fail
# VSD_SCAN_DAMAGE=si_swap swaps the SI nets of two flops, which the chain trace must find.
# VSD_SCAN_DAMAGE=enable_tie holds one flop's SE low, which only the shift simulation can find.

read_db $::env(VSD_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < 2 } {
  puts "ERROR: fewer than two scan flops"
  exit 1
}

switch $::env(VSD_SCAN_DAMAGE) {
  si_swap {
    set first [lindex $flops 0]
    set second [lindex $flops [expr {[llength $flops] / 2}]]
    set first_pin [$first findITerm SI]
    set second_pin [$second findITerm SI]
    set first_net [$first_pin getNet]
    set second_net [$second_pin getNet]
    $first_pin disconnect
    $second_pin disconnect
    $first_pin connect $second_net
    $second_pin connect $first_net
    puts "damaged: SI of [$first getName] and [$second getName] swapped"
  }
  enable_tie {
    set flop [lindex $flops [expr {[llength $flops] / 3}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_damage_tie]
    set net [odb::dbNet_create $block scan_damage_low]
    [$tie findITerm L] connect $net
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $net
    puts "damaged: SE of [$flop getName] tied low"
  }
  default {
    puts "ERROR: VSD_SCAN_DAMAGE must be si_swap or enable_tie"
    exit 1
  }
}

write_db $::env(VSD_DAMAGED_ODB)
