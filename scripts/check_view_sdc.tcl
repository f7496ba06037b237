# Read a hand-off SDC back in a fresh session and time it against the source constraints

source [file join [file dirname [file normalize [info script]]] view_common.tcl]

set odb_path [required_setting VSD_ODB]
set spef_path [setting VSD_SPEF]
set mode [required_setting VSD_MODE]
set views [required_setting VSD_VIEWS]
set sdc_path [file join $views vsd_$mode.sdc]
set slack_path [file join $views vsd_$mode.slack]
foreach path [list $sdc_path $slack_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Stand-alone
set input [open $sdc_path r]
set text [read $input]
close $input
if {[regexp -line {^\s*source\s} $text]} {
  fail "$sdc_path sources another file"
}
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
  fail "$sdc_path still calls the arrival helper"
}

# Design at every corner
set block [open_database $odb_path]
define_corners {*}$corners
foreach corner $corners {
  read_corner $corner $corner
}
check_masters $block

# Constraints, then wires
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  fail "cannot read $sdc_path: $message"
}
if {[llength [info procs at_mean_arrival]]} {
  fail "the arrival helper is loaded, so the read-back proves nothing"
}
puts "parasitics: [read_parasitics $spef_path $corners]"

# Same slack as with the source constraints
set input [open $slack_path r]
set expected [split [string trim [read $input]] \n]
close $input
set failures 0
foreach line [worst_slacks $corners] reference $expected {
  lassign $line scene side slack
  lassign $reference reference_scene reference_side reference_slack
  if {$scene ne $reference_scene || $side ne $reference_side} {
    fail "slack file $slack_path does not list $scene $side"
  }
  set difference [expr {$slack - $reference_slack}]
  set verdict [expr {abs($difference) <= 0.01 ? "ok" : "DIFFERS"}]
  puts [format "%-3s %-4s read back %10.3f ps, source %10.3f ps  %s" $scene $side $slack $reference_slack $verdict]
  if {$verdict ne "ok"} {
    incr failures
  }
}
if {$failures} {
  fail "$sdc_path times $failures corner and side(s) otherwise than constraints/vsd_$mode.sdc"
}
puts "$sdc_path reads back alone and times as constraints/vsd_$mode.sdc"
