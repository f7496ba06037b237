# Timing and near-limit slews of a routed database on its extracted wires, as the first part of
# flow/eco.tcl reads them (runs/r22_route_trial.rst). Run through ORFS's 'run' target with
# VSD_ECO_ODB and VSD_ECO_SPEF set; it prints figures only and passes no verdict.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSD_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VSD_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(VSD_FUNC_SDC)
report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner] { get_property $path slack }]
    puts [format "CMP: %s %s %.1f" $check $corner [tcl::mathfunc::min {*}$slacks]]
  }
}
puts "CMP: setup endpoints [sta::endpoint_violation_count max] hold endpoints [sta::endpoint_violation_count min] slew [sta::max_slew_violation_count]"
set limit [sta::max_slew_check_limit]
set_max_transition [expr {$limit * 0.9}] [current_design]
set nets [dict create]
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew] } {
    set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
    if { $iterm eq "NULL" || $iterm eq "" } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || ![$iterm isInputSignal] } { continue }
    set name [$net getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] < $slew } { dict set nets $name $slew }
  }
}
dict for {name slew} $nets { puts [format "CMP: near-limit net %s %.1f" $name $slew] }
puts "CMP: near-limit nets [dict size $nets]"
