# Bad input for check_gating.tcl: every flop clocked straight from the clk port
# openroad -no_init -exit -db GOOD.odb tests/cases/checks/gating_bypass.tcl
# writes build/checks/bad/gating_bypass.odb

set block [[[ord::get_db] getChip] getBlock]
set clock [$block findNet clk]
if {$clock eq "NULL"} {
  puts "ERROR: no net clk"
  exit 1
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $clock
  incr moved
}
puts "flops moved onto clk: $moved"
file mkdir build/checks/bad
write_db build/checks/bad/gating_bypass.odb
