# The router's own check around every net that the eco-post stage routed, on its last database,
# and a route of the nets of each marker (flow/eco_route_nets.tcl)
#
# eco-post checks each route on the tiles that the nets of that route cross. On r26 sign-off's
# routing check still found one corner-spacing violation between a net that eco-post routed in
# round 1 (u_in_fifo.port_data[36], whose load took a hold cell) and a held net, which the check
# of that route had not reported, and neither net was routed after it. Here the check runs
# again on the finished database, on the tiles of every net that eco-post routed (the nets of
# its route passes, from their task files), and both nets of each marker are routed in passes as
# in eco-post. VSD_ECO_ODB is read and VSD_POST_REPORTS names eco-post's reports.

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]
read_db $::env(VSD_ECO_ODB)
source [file join [file dirname [info script]] eco_route_nets.tcl]
set block [ord::get_db_block]

set tasks [lsort [glob -nocomplain $::env(VSD_POST_REPORTS)/5_6_eco_post_drc_*_*.in]]
if {![llength $tasks]} {
  error "eco_check: no route passes of eco-post in $::env(VSD_POST_REPORTS)"
}
set names {}
foreach task $tasks {
  set input [open $task r]
  foreach name [lindex [read $input] 0] {
    if {[$block findNet $name] ne "NULL"} {
      dict set names $name 1
    }
  }
  close $input
}
puts "ECO-CHECK: [dict size $names] nets routed by eco-post in [llength $tasks] route passes"

set markers [eco_route_markers [dict keys $names] $::env(REPORTS_DIR)/5_7_eco_check_first]
set nets {}
foreach marker $markers {
  lassign $marker type layer box pair
  puts "ECO-CHECK: $type on $layer at [join $box { }] between [join $pair { and }]"
  foreach name $pair {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name 1
    }
  }
}
set left 0
set routed 0
if {[dict size $nets]} {
  set route_in $::env(OBJECTS_DIR)/5_7_eco_check_in.odb
  write_db $route_in
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_check_drc.rpt -verbose 1 -droute_end_iter 10]
  lassign [eco_route_nets $route_in $::env(RESULTS_DIR)/5_route.odb [dict keys $nets] $route_args] routed again
  file delete $route_in
  set left [llength $again]
} else {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
file copy -force [file rootname $::env(VSD_ECO_ODB)].sdc $::env(RESULTS_DIR)/5_route.sdc

set summary [list \
  "ECO-CHECK: nets routed by eco-post: [dict size $names]" \
  "ECO-CHECK: markers of the router's check around them: [llength $markers]" \
  "ECO-CHECK: nets routed again: $routed" \
  "ECO-CHECK: nets left with markers or router violations after the last pass: $left" \
  [format "ECO-CHECK: %.1f min at %d threads" [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count]]]
set report [open $::env(REPORTS_DIR)/5_7_eco_check.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
if {$left} {
  error "eco_check: $left nets are left with markers or router violations"
}
