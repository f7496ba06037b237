# Macro and pin placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The one macro whose instance path holds the given unit and wrapper names
proc find_macro {unit wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set path [split [$inst getName] "./"]
    if { [lsearch -exact $path $unit] >= 0 && [lsearch -exact $path $wrapper] >= 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: [llength $found] macros found for $unit/$wrapper"
  }
  return [lindex $found 0]
}

# place_macro puts the macro's M4 pins on their tracks, which moves the origin to the nearest
# multiple of 0.048 um. Rounding down first keeps a macro that is flush with the north edge inside.
proc place_inside {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "floorplan: [$inst getName] lies outside the core"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set ram_lo [find_macro u_in_fifo u_ram_lo]
set ram_hi [find_macro u_in_fifo u_ram_hi]
set hist_a [find_macro u_pos_pred u_hist_a]
set hist_b [find_macro u_pos_pred u_hist_b]
set hist_c [find_macro u_pos_pred u_hist_c]
set buffer0 [find_macro u_blk_buf u_ram0]
set buffer1 [find_macro u_blk_buf u_ram1]
lassign [macro_size $ram_lo] file_width file_height
lassign [macro_size $buffer0] buffer_width buffer_height

# Every macro has its pins on the west edge, so a macro placed MY faces east.

# Block buffers
# Both stand flush with the north edge at the east and face the output channel between them.
set buffer_channel [snap 25.0 $site_width]
set buffer_y [expr {$core_top - $buffer_height}]
set buffer1_x [expr {$core_right - $buffer_width}]
set buffer0_x [snap [expr {$buffer1_x - $buffer_channel - $buffer_width}] $site_width]
place_inside $buffer1 $buffer1_x $buffer_y R0
place_inside $buffer0 $buffer0_x $buffer_y MY

# Input buffer
# The pair stands flush with the north edge at the west and faces the FIFO control between them.
# The strip west of it holds the register port, reset synchronizers and scan ends.
set west_strip [snap 15.0 $site_width]
set fifo_channel [snap 15.0 $site_width]
set fifo_y [expr {$core_top - $file_height}]
set ram_lo_x [expr {$core_left + $west_strip}]
set ram_hi_x [snap [expr {$ram_lo_x + $file_width + $fifo_channel}] $site_width]
place_inside $ram_lo $ram_lo_x $fifo_y MY
place_inside $ram_hi $ram_hi_x $fifo_y R0

# History
# Operands a and c are stacked west of the position loop and b faces them from the east. The
# column of b is one macro tall and ends at BB0's west edge, which leaves the area under the
# block buffers to the lanes.
set loop_channel [snap 18.0 $site_width]
set hist_b_x [snap [expr {$buffer0_x - $file_width}] $site_width]
set hist_a_x [snap [expr {$hist_b_x - $loop_channel - $file_width}] $site_width]
place_inside $hist_b $hist_b_x $core_bottom R0
place_inside $hist_a $hist_a_x $core_bottom MY
place_inside $hist_c $hist_a_x [expr {double([[$hist_a getBBox] yMax]) / $dbu}] MY

# Pins
# Each group is spread evenly over its span, and neighbouring pins alternate between the two
# layers. A location is snapped to the layer's own track grid.
set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set pin_length 0.3

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc place_edge_pins {names edge layers from to} {
  upvar tracks tracks pin_length pin_length die_top die_top
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set position [expr {$from + ($i + 0.5) * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if { $edge eq "north" } {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list $position $die_top] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list 0 $position] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
    }
  }
}

# North edge, west to east: compressed stream over the input buffer, reference stream over the
# history, decoded output over the block buffers and their channel.
set in_pins [concat in_valid in_ready [bus in_data 128]]
set ref_pins [concat ref_valid ref_ready [bus ref_data 64]]
set out_pins [concat out_valid out_ready out_last [bus out_data 256]]
place_edge_pins $in_pins north {M5 M7} $ram_lo_x [expr {$ram_hi_x + $file_width}]
place_edge_pins $ref_pins north {M5 M7} $hist_a_x $buffer0_x
place_edge_pins $out_pins north {M5 M7} $buffer0_x $core_right

# West edge, north to south: register port, clocks and resets, scan.
set reg_pins [concat reg_req reg_ack reg_write [bus reg_addr 6] [bus reg_wdata 32] [bus reg_rdata 32]]
set clock_pins {clk cfg_clk rst_n cfg_rst_n}
set scan_pins [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]
set west_height [expr {$core_top - $core_bottom}]
set reg_bottom [expr {$core_bottom + 0.45 * $west_height}]
set clock_bottom [expr {$core_bottom + 0.35 * $west_height}]
place_edge_pins [lreverse $reg_pins] west {M4 M6} $reg_bottom $core_top
place_edge_pins [lreverse $clock_pins] west {M4 M6} $clock_bottom $reg_bottom
place_edge_pins [lreverse $scan_pins] west {M4 M6} $core_bottom $clock_bottom
