# Power of every instance for one activity file, for scripts/power_units.py
# Env: VSD_POWER_LIBS, VSD_ODB, VSD_SDC, VSD_VCD (scope vsd_power_tb/bench/dut), VSD_OUT

foreach lib $::env(VSD_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(VSD_ODB)
read_sdc $::env(VSD_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
read_vcd -scope vsd_power_tb/bench/dut $::env(VSD_VCD)

# name, cell, output net, internal, switching, leakage, total (W)
set out [open $::env(VSD_OUT) w]
set block [ord::get_db_block]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  set cell_name [expr {$cell eq "NULL" ? "-" : [$cell name]}]
  set net_name "-"
  set db_inst [$block findInst $name]
  if { $db_inst ne "NULL" } {
    foreach iterm [$db_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net_name [[$iterm getNet] getName]
        break
      }
    }
  }
  puts $out "$name $cell_name $net_name [sta::instance_power $inst [sta::cmd_scene]]"
}
close $out
