# Scan chains by location, after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan enable
# Every scan flop and every clock gate's test pin must follow scan_en. Port buffering has put a
# buffer behind the pin, and new loads go on that buffer's net.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if { [string match BUF* [[$inst getMaster] getName]] } {
    set enable_net [[$inst findITerm Y] getNet]
  }
}

set flops {}
set moved_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] || [string match ICG* $master] } {
    if { [source_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      join_pin $inst SE $enable_net
      incr moved_enables
    }
  }
  if { [string match SDFH* $master] } {
    lappend flops $inst
  }
}

# Clock domains
set domain {}
set domain_count {}
foreach flop $flops {
  set clock [source_port [[$flop findITerm CLK] getNet]]
  if { $clock ni {clk cfg_clk} } {
    error "scan stitch: [$flop getName] has no clock from clk or cfg_clk"
  }
  dict set domain [$flop getName] $clock
  dict incr domain_count $clock
}

# Synchronizer first stages
# The first stage of a synchronizer, whose D comes from outside its own flop chain, must feed
# nothing but its second stage and scan inputs. So no chain ends on one, and none comes last in
# its clock's part of a chain, where a lockup latch follows it (runs/s03).
set first_stages {}
foreach prefix {u_regs.u_req_sync. u_regs.u_ack_sync. u_regs.u_cfg_rst_sync. u_rst_sync.} {
  set members {}
  foreach flop $flops {
    if { [string first $prefix [$flop getName]] == 0 } {
      lappend members [$flop getName]
    }
  }
  if { ![llength $members] } {
    error "scan stitch: no flops under $prefix"
  }
  foreach name $members {
    set net [[[$block findInst $name] findITerm D] getNet]
    set from_chain 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [$inst getName] in $members } {
        set from_chain 1
        break
      }
      if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if { !$from_chain } {
      dict set first_stages $name 1
    }
  }
}

# Chain order
# The flops are cut by height into 16 bands of equal count, the top band for chain 0. Each
# chain runs east through the upper half of its band and back west through the lower half, so
# that both of its ends are near the scan pins on the west edge. The register-port flops go first
# in their chain, so that a chain changes clock at most once.
set placed {}
foreach flop $flops {
  lassign [center $flop] x y
  lappend placed [list $flop $x $y]
}
set placed [lsort -integer -decreasing -index 2 $placed]
set total [llength $placed]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set parts {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$base + ($i < $extra ? 1 : 0)}]
  set band [lrange $placed $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set upper [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  foreach clock {cfg_clk clk} {
    set part {}
    foreach item [concat $upper $lower] {
      set flop [lindex $item 0]
      if { [dict get $domain [$flop getName]] eq $clock } {
        lappend part $flop
      }
    }
    dict set parts $i $clock $part
  }
}

# A part that holds only first stages gives them to the longest part of the same clock.
proc only_first_stages {part stages} {
  foreach flop $part {
    if { ![dict exists $stages [$flop getName]] } {
      return 0
    }
  }
  return [llength $part]
}
foreach clock {cfg_clk clk} {
  set longest 0
  for {set i 1} {$i < $chain_count} {incr i} {
    if { [llength [dict get $parts $i $clock]] > [llength [dict get $parts $longest $clock]] } {
      set longest $i
    }
  }
  for {set i 0} {$i < $chain_count} {incr i} {
    set part [dict get $parts $i $clock]
    if { $i != $longest && [only_first_stages $part $first_stages] } {
      dict set parts $longest $clock [concat $part [dict get $parts $longest $clock]]
      dict set parts $i $clock {}
    }
  }
}

# Clock gate groups
# Within a part, the flops of one clock gate follow each other, and the groups go in the order of
# their mean place along the band. A hop between two gates' branches carries their skew: in r14,
# 2,644 of 12,979 such hops needed hold buffers, and 19 of 3,515 hops inside one gate's branches.
proc by_clock_gate {part} {
  set members {}
  set index_sum {}
  set index 0
  foreach flop $part {
    set key [[[$flop findITerm CLK] getNet] getName]
    dict lappend members $key $flop
    dict set index_sum $key [expr {[dict exists $index_sum $key] ? [dict get $index_sum $key] + $index : $index}]
    incr index
  }
  set keys {}
  dict for {key flops} $members {
    lappend keys [list $key [expr {double([dict get $index_sum $key]) / [llength $flops]}]]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keys] {
    lappend ordered {*}[dict get $members [lindex $item 0]]
  }
  return $ordered
}
for {set i 0} {$i < $chain_count} {incr i} {
  foreach clock {cfg_clk clk} {
    set part [by_clock_gate [dict get $parts $i $clock]]
    dict set parts $i $clock $part
  }
}

set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set order {}
  foreach clock {cfg_clk clk} {
    set part [dict get $parts $i $clock]
    if { ![llength $part] } {
      continue
    }
    for {set j [expr {[llength $part] - 1}]} {$j >= 0} {incr j -1} {
      if { ![dict exists $first_stages [[lindex $part $j] getName]] } {
        break
      }
    }
    if { $j < 0 } {
      error "scan stitch: the $clock part of chain $i holds only synchronizer first stages"
    }
    set last [lindex $part $j]
    set order [concat $order [lreplace $part $j $j] [list $last]]
  }
  lappend chains $order
}

# Stitching
# SDFH has only QN, so each flop inverts the shifted data. A lockup latch, open while the
# launching clock is low, is put wherever a chain passes to the other clock.
set lockups 0
set gate_hops 0
set lengths {}
set wire_um 0.0
for {set i 0} {$i < $chain_count} {incr i} {
  set order [lindex $chains $i]

  set in_term [$block findBTerm "scan_in\[$i\]"]
  set in_box [$in_term getBBox]
  set head [add_cell $buffer_master scan_input_buffer_$i [$in_box xMax] [$in_box yMin]]
  join_pin $head A [$in_term getNet]
  set previous $head
  set previous_net [output_net $head Y]

  foreach flop $order {
    if { [string match SDFH* [[$previous getMaster] getName]] &&
         [dict get $domain [$previous getName]] ne [dict get $domain [$flop getName]] } {
      lassign [center $previous] x0 y0
      lassign [center $flop] x1 y1
      set lockup [add_cell $lockup_master scan_lockup_$lockups [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      join_pin $lockup CLK [[$previous findITerm CLK] getNet]
      join_pin $lockup D $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${lockups}_Q]
      [$lockup findITerm Q] connect $previous_net
      incr lockups
    }
    join_pin $flop SI $previous_net
    if { [string match SDFH* [[$previous getMaster] getName]] &&
         [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] } {
      incr gate_hops
    }
    lassign [center $previous] x0 y0
    lassign [center $flop] x1 y1
    set wire_um [expr {$wire_um + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set previous $flop
    set previous_net [output_net $flop QN]
  }

  # The RTL ties scan_out low, and that tie cell gives way to the chain.
  set out_term [$block findBTerm "scan_out\[$i\]"]
  set out_net [$out_term getNet]
  set tie [driver_of $out_net]
  if { $tie ne "NULL" } {
    if { ![string match TIELO* [[[$tie getInst] getMaster] getName]] } {
      error "scan stitch: scan_out\[$i\] is driven by [[$tie getInst] getName]"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  set out_box [$out_term getBBox]
  set tail [add_cell $buffer_master scan_output_buffer_$i [$out_box xMax] [$out_box yMin]]
  join_pin $tail A $previous_net
  join_pin $tail Y $out_net
  lappend lengths [llength $order]
}

global_connect

puts "Scan stitch: $total flops ([dict get $domain_count clk] on clk, [dict get $domain_count cfg_clk] on cfg_clk) in $chain_count chains"
puts "Scan stitch: lengths [lsort -integer -unique $lengths], $lockups lockup latches, [dict size $first_stages] synchronizer first stages kept off the chain ends"
puts [format "Scan stitch: %.0f um of flop to flop distance, %d hops between clock gates, %d enables moved to scan_en" $wire_um $gate_hops $moved_enables]
