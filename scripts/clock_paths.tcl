# Clock path tracing on an OpenROAD database, shared by check_gating.tcl and check_vt.tcl

set script_dir [file dirname [file normalize [info script]]]
set repo_root [file dirname $script_dir]

# Database
# A database given with openroad -db is used as it is, else the one named by VSD_ODB, else
# the placed design of the flow.
proc open_block {} {
  global repo_root
  set db [ord::get_db]
  if {[$db getChip] eq "NULL"} {
    set path [file join $repo_root build/flow/results/asap7/vsd/base/3_place.odb]
    if {[info exists ::env(VSD_ODB)]} {
      set path $::env(VSD_ODB)
    }
    if {![file exists $path]} {
      puts "ERROR: no database loaded and $path does not exist"
      exit 1
    }
    read_db $path
    puts "database: $path"
  } else {
    puts "database: given with -db"
  }
  set block [[[ord::get_db] getChip] getBlock]
  if {$block eq "NULL"} {
    puts "ERROR: the database holds no block"
    exit 1
  }
  return $block
}

# Cell classes by kit master name
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc signal_input {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a clock pin back to its root
# Returns {origin cells}: origin is gated, port, logic or open, and cells lists every
# repeater and clock gate passed, so that check_vt.tcl can judge them too. Tracing goes on
# past a clock gate to the port, because the buffers ahead of the gate are clock buffers as well.
proc trace_clock {iterm} {
  set origin ""
  set cells {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$origin eq ""} { set origin open }
      return [list $origin $cells]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      if {$origin eq ""} {
        set origin [expr {[llength [$net getBTerms]] > 0 ? "port" : "open"}]
      }
      return [list $origin $cells]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      lappend cells $inst
      if {$origin eq ""} { set origin gated }
      set iterm [signal_input $inst CLK]
    } elseif {[is_repeater $master]} {
      lappend cells $inst
      set iterm [signal_input $inst A]
    } else {
      if {$origin eq ""} { set origin logic }
      return [list $origin $cells]
    }
    if {$iterm eq "NULL"} {
      return [list $origin $cells]
    }
  }
  puts "ERROR: clock path deeper than 200 cells at [$iterm getName]"
  exit 1
}

# Every flop with its clock origin
# Returns a list of {inst origin cells}.
proc trace_flops {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    set clock [signal_input $inst CLK]
    if {$clock eq "NULL"} {
      lappend result [list $inst open {}]
      continue
    }
    lassign [trace_clock $clock] origin cells
    lappend result [list $inst $origin $cells]
  }
  return $result
}
