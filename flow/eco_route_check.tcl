# The detailed router's own rule check on the boxes around the nets that flow/eco_route_nets.tcl
# routed, in a session of its own so that its memory (about 3 GB for a box of 25 by 25 um on
# this block, 19 GB for 60 by 60) is returned after each check.
# VSD_CHECK_ODB is read; VSD_CHECK_BOXES names a file with one box a line (x1 y1 x2 y2 in
# database units); the markers of box N go to VSD_CHECK_OUT.N.

read_db $::env(VSD_CHECK_ODB)
set input [open $::env(VSD_CHECK_BOXES) r]
set boxes [split [string trim [read $input]] "\n"]
close $input
set index 0
foreach box $boxes {
  set report $::env(VSD_CHECK_OUT).$index
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
  if {![file exists $report]} {
    error "eco_route_check: the router's check wrote no report for box $box"
  }
  incr index
}
puts "ECO: the router's check ran on $index boxes"
