# SLVT share of standard cells, and SLVT cells on the clock

source [file join [file dirname [file normalize [info script]]] clock_paths.tcl]

set target_pct 32.0
set block [open_block]

# Cell count by flavour
# Taps, fillers and decaps carry no logic and are left out of the count.
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[is_physical_only $master]} {
    incr physical
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  puts "ERROR: no standard cell found in block [$block getName]"
  puts "check_vt: FAIL"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "standard cells: %d (taps, fillers and decaps left out: %d, macros: %d)" $cells $physical $macros]
puts [format "SLVT cells: %d, share %.1f%% (target at most %.0f%%)" $slvt $share $target_pct]

# Clock cells on SLVT
set flops [trace_flops $block]
if {[llength $flops] == 0} {
  puts "ERROR: no flip-flop found, so the clock network cannot be traced"
  puts "check_vt: FAIL"
  exit 1
}
set gates {}
set buffers {}
set free_flops {}
foreach flop $flops {
  lassign $flop inst origin path
  if {$origin ne "gated" && [string match *_SL [[$inst getMaster] getName]]} {
    lappend free_flops $inst
  }
  foreach cell $path {
    if {[string match *_SL [[$cell getMaster] getName]]} {
      if {[is_clock_gate [$cell getMaster]]} {
        lappend gates $cell
      } else {
        lappend buffers $cell
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $master] && [string match *_SL [$master getName]]} {
    lappend gates $inst
  }

  # Macro clock branches hold clock buffers that no flop sees
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        foreach cell [lindex [trace_clock $iterm] 1] {
          if {[string match *_SL [[$cell getMaster] getName]] && ![is_clock_gate [$cell getMaster]]} {
            lappend buffers $cell
          }
        }
      }
    }
  }
}
set gates [lsort -unique $gates]
set buffers [lsort -unique $buffers]

set clock_slvt 0
foreach {kind list} [list "clock gate" $gates "clock buffer" $buffers "always-clocked flop" $free_flops] {
  puts [format "SLVT %s: %d" $kind [llength $list]]
  foreach inst [lrange $list 0 29] {
    puts "  [$inst getName] ([[$inst getMaster] getName])"
  }
  if {[llength $list] > 30} {
    puts "  ... [expr {[llength $list] - 30}] more"
  }
  incr clock_slvt [llength $list]
}

set verdict PASS
if {$share > $target_pct} {
  puts "SLVT share: FAIL"
  set verdict FAIL
} else {
  puts "SLVT share: PASS"
}
if {$clock_slvt > 0} {
  puts "SLVT on the clock: FAIL"
  set verdict FAIL
} else {
  puts "SLVT on the clock: PASS"
}
puts "check_vt: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
