# Share of flip-flops clocked through a clock gate

source [file join [file dirname [file normalize [info script]]] clock_paths.tcl]

set target_pct 90.0
set block [open_block]
set flops [trace_flops $block]

# Count by origin
set total [llength $flops]
array set count {gated 0 port 0 logic 0 open 0}
foreach flop $flops {
  incr count([lindex $flop 1])
}

if {$total == 0} {
  puts "ERROR: no flip-flop found in block [$block getName]"
  puts "check_gating: FAIL"
  exit 1
}

# Ungated registers, bits folded into one line each
array set ungated {}
foreach flop $flops {
  if {[lindex $flop 1] ne "gated"} {
    regsub -all {\\?\[[0-9]+\\?\]|\$_.*$} [[lindex $flop 0] getName] "" register
    set key "$register ([lindex $flop 1])"
    if {![info exists ungated($key)]} {
      set ungated($key) 0
    }
    incr ungated($key)
  }
}
foreach key [lsort [array names ungated]] {
  puts [format "  ungated %5d  %s" $ungated($key) $key]
}

set share [expr {100.0 * $count(gated) / $total}]
puts [format "flops: %d, behind a clock gate: %d, clock straight from a port: %d, from other logic: %d, clock pin open: %d" \
  $total $count(gated) $count(port) $count(logic) $count(open)]
puts [format "gated share: %.1f%% (target at least %.0f%%)" $share $target_pct]
if {$share >= $target_pct} {
  puts "check_gating: PASS"
  exit 0
}
puts "check_gating: FAIL"
exit 1
