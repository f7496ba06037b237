# Scan chains of a database, traced from scan_in to scan_out

read_db $::env(VSD_SCAN_ODB)
set block [ord::get_db_block]

# Nets named like an instance
# The lockup latches and their output nets share names (scan_lockup_N), which Verilog does not
# allow in one module. Such nets are renamed in this session only, and the database is not written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    set new_name ${name}_net
    while { [$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL" } {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
write_verilog $::env(VSD_SCAN_NETLIST)

# Scan loads behind a net
# The search runs through buffers, inverters and delay cells and stops at a scan flop's SI, a
# lockup latch's D or a scan_out port. Every other load is functional and is left alone.
proc scan_loads {start} {
  set loads {}
  set seen {}
  set front [list [list $start 0]]
  while { [llength $front] } {
    set next {}
    foreach item $front {
      lassign $item net inversions
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          lappend loads [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* $master] && $pin eq "SI" } {
          lappend loads [list flop $inst $inversions]
        } elseif { [string match DLL* $master] && $pin eq "D" } {
          lappend loads [list latch $inst $inversions]
        } elseif { [regexp {^(BUF|HB)} $master] } {
          lappend next [list [[$inst findITerm Y] getNet] $inversions]
        } elseif { [string match INV* $master] } {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set front $next
  }
  return $loads
}

# Scan flops
set chain_of {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set chain_of [$inst getName] -1
  }
}

# Chains
# A chain's parity counts the flops, whose only output is QN, and the inverters on the path.
set report [open $::env(VSD_SCAN_CHAINS) w]
set visited {}
for {set i 0} {$i < 16} {incr i} {
  set status ok
  set length 0
  set inversions 0
  set lockups 0
  set previous "scan_in\[$i\]"
  set bterm [$block findBTerm $previous]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if { $net eq "NULL" } {
    set status "no net on $previous"
  }
  while { $status eq "ok" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set status "[llength $loads] scan loads after $previous (flop $length)"
      break
    }
    lassign [lindex $loads 0] kind target count
    incr inversions $count
    if { $kind eq "port" } {
      if { $target ne "scan_out\[$i\]" } {
        set status "ends at $target"
      }
      break
    }
    set name [$target getName]
    if { [dict exists $visited $name] } {
      set status "reaches $name a second time (flop $length)"
      break
    }
    dict set visited $name $i
    if { $kind eq "latch" } {
      incr lockups
      set net [[$target findITerm Q] getNet]
    } else {
      dict set chain_of $name $i
      incr length
      incr inversions
      set net [[$target findITerm QN] getNet]
    }
    set previous $name
    if { $net eq "NULL" } {
      set status "nothing on the output of $name (flop $length)"
    }
  }
  puts $report "chain $i $length [expr {$inversions % 2}] $lockups $status"
  puts "chain $i: $length flops, parity [expr {$inversions % 2}], $lockups lockup latches, $status"
}

# Flops on no chain
set unchained {}
dict for {name chain} $chain_of {
  if { $chain < 0 } {
    lappend unchained $name
  }
}
puts $report "flops [dict size $chain_of] unchained [llength $unchained]"
puts "scan flops: [dict size $chain_of], on no chain: [llength $unchained]"
foreach name [lrange $unchained 0 9] {
  puts "  on no chain: $name"
}
close $report
