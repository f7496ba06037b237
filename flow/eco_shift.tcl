# Hold endpoints of the ECO's database in the shift mode, one line each with its worst slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSD_ECO_SHIFT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VSD_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(VSD_SHIFT_SDC)

# The kit's hold checks on a scan flop's D pin hold only while SE is low, so OpenSTA drops them
# under the shift mode's case analysis, while sign-off times them there (s10: -8.3 ps on
# u_regs.errors[0]/D). The enable is freed, so that both D and SI are checked.
unset_case_analysis [get_ports scan_en]

set ends {}
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(VSD_ECO_SHIFT_MARGIN) \
      -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
}
set output [open $::env(VSD_ECO_SHIFT_ENDS) w]
dict for {name slack} $ends {
  puts $output "$name $slack"
}
close $output
puts "shift mode: [dict size $ends] hold endpoints within $::env(VSD_ECO_SHIFT_MARGIN) ps"
