# Read a hand-off SDC back in a fresh session and time it against the mode's sign-off constraints

source [file join [file dirname [file normalize [info script]]] view_common.tcl]

set odb_path [required_setting VSD_ODB]
set spef_path [setting VSD_SPEF]
set mode [required_setting VSD_MODE]
set views [required_setting VSD_VIEWS]
set sdc_files [mode_sdc_files]
set step [setting VSD_SDC_STEP read_back]
if {$step ni {sources read_back}} {
  fail "VSD_SDC_STEP must be sources or read_back, not '$step'"
}
set sdc_path [file join $views vsd_$mode.sdc]
set sources_path [file join $views vsd_$mode.sources.slack]
set source_names [join [setting VSD_SDC_FILES] " then "]
set sources_header "# $source_names"

# Stand-alone
if {$step eq "read_back"} {
  foreach path [list $sdc_path $sources_path] {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }
  set input [open $sdc_path r]
  set text [read $input]
  close $input
  if {[regexp -line {^\s*source\s} $text]} {
    fail "$sdc_path sources another file"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    fail "$sdc_path still calls the arrival helper"
  }
}

# Design at every corner
set block [open_database $odb_path]
define_corners {*}$corners
foreach corner $corners {
  read_corner $corner $corner
}
check_masters $block

# Sign-off's constraints
# They are timed in a session of their own before the read-back, since constraints once read
# cannot be cleared. These are the files that signoff/vsd.toml lists for the mode, in its order.
if {$step eq "sources"} {
  read_mode_constraints $sdc_files $spef_path $corners
  set slacks [slack_summary $corners]
  write_lines $sources_path [list $sources_header] $slacks
  foreach line $slacks {
    puts "sources: $line ps"
  }
  puts "wrote $sources_path"
  exit
}

# Hand-off constraints, then wires
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  fail "cannot read $sdc_path: $message"
}
if {[llength [info procs at_mean_arrival]]} {
  fail "the arrival helper is loaded, so the read-back proves nothing"
}
puts "parasitics: [read_parasitics $spef_path $corners]"

# Same slack as with the sign-off constraints
set input [open $sources_path r]
set lines [split [string trim [read $input]] \n]
close $input
if {[lindex $lines 0] ne $sources_header} {
  fail "$sources_path was timed from [string range [lindex $lines 0] 2 end], not from $source_names"
}
set expected [dict create]
foreach line [lrange $lines 1 end] {
  dict set expected [lrange $line 0 2] [lindex $line 3]
}
set measured [dict create]
foreach line [slack_summary $corners] {
  dict set measured [lrange $line 0 2] [lindex $line 3]
}
set failures 0
set keys [dict keys $expected]
foreach key [dict keys $measured] {
  if {$key ni $keys} {
    lappend keys $key
  }
}
foreach key $keys {
  lassign $key scene side group
  set slack none
  set reference none
  set verdict DIFFERS
  if {[dict exists $measured $key]} {
    set slack [dict get $measured $key]
  }
  if {[dict exists $expected $key]} {
    set reference [dict get $expected $key]
  }
  if {"none" ni [list $slack $reference] && abs($slack - $reference) <= 0.01} {
    set verdict ok
  }
  puts [format "%-3s %-4s %-12s read back %10s ps, sign-off %10s ps  %s" \
    $scene $side $group $slack $reference $verdict]
  if {$verdict ne "ok"} {
    incr failures
  }
}
if {$failures} {
  fail "$sdc_path times $failures corner, side and path group(s) otherwise than $source_names"
}
puts "$sdc_path reads back alone and times as $source_names"
