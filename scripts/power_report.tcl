# Power of one activity file at one corner, run by power_ratio.sh

foreach lib $::env(VSD_POWER_LIBS) {
  read_liberty $lib
}

# Design and parasitics
if {$::env(VSD_POWER_ODB) ne ""} {
  read_db $::env(VSD_POWER_ODB)
} else {
  foreach lef $::env(VSD_POWER_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VSD_POWER_NETLIST)
  link_design vsd
}
read_sdc $::env(VSD_POWER_SDC)
if {$::env(VSD_POWER_SPEF) ne ""} {
  read_spef $::env(VSD_POWER_SPEF)
} else {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "ERROR: $unplaced instances are not placed, so wires cannot be estimated"
    exit 1
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Activity
read_vcd -scope $::env(VSD_POWER_SCOPE) $::env(VSD_POWER_VCD)
report_activity_annotation
report_power -digits 6
