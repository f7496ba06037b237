# One pass of eco_route_nets (flow/eco_route_nets.tcl) in a session of its own: VSD_PASS_IN is
# read, the nets, router arguments and keep-out boxes in VSD_PASS_TASK are routed with every other
# routed net held, the router's own check runs on the tiles that their wires cross, and the
# database goes to VSD_PASS_OUT. VSD_PASS_RESULT receives a Tcl list of two: the nets of the
# router's violations, and the markers {type layer box nets} of its check between a routed net
# and another net.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VSD_PASS_IN)
source [file join [file dirname [info script]] eco_route_nets.tcl]
set input [open $::env(VSD_PASS_TASK) r]
lassign [read $input] names route_args keepouts
close $input
lassign [eco_route_once $names $route_args $keepouts] count violations
set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
set markers [eco_route_markers $names "[file rootname $report]_check"]
if {![design_is_routed]} {
  error "eco_route_pass: the design has unrouted nets"
}
write_db $::env(VSD_PASS_OUT)
set output [open $::env(VSD_PASS_RESULT) w]
puts $output [list $violations $markers]
close $output
