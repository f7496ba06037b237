# Scan flop swap
# Synthesis maps to plain DFFHQN flops and scan_replace fails on ASAP7, so each flop is replaced
# by hand with the SDFH of the same drive and flavor. Until the chains are stitched, SI takes the
# flop's own D, which adds no new timing path.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    error "scan swap: no SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gate test pins
# Synthesis ties SE low on every inferred gate; in shift mode the gates must pass the clock.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if { $net eq "NULL" } {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { $tied } {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {H L} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

puts "Scan swap: $swapped flops replaced, $gates clock gates on scan_en"
