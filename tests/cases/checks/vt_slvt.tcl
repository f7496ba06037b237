# Bad input for check_vt.tcl: every cell with an SLVT twin swapped onto it
# openroad -no_init -exit -db GOOD.odb tests/cases/checks/vt_slvt.tcl
# writes build/checks/bad/vt_slvt.odb

set db [ord::get_db]
set block [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped == 0} {
  puts "ERROR: the database holds no SLVT masters to swap onto"
  exit 1
}
puts "cells swapped onto SLVT: $swapped"
file mkdir build/checks/bad
write_db build/checks/bad/vt_slvt.odb
