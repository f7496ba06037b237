# Die and core from the synthesized area
# The core holds the cells and macros at VSD_CORE_UTILIZATION percent, and the die is exactly
# twice as wide as it is tall, so the margin is added to the core width twice.

if { ![env_var_exists_and_non_empty DIE_AREA] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set site_width [expr {double([$site getWidth]) / $dbu}]

  set margin $::env(VSD_CORE_MARGIN)
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(VSD_CORE_UTILIZATION)}]
  set core_height [expr {(sqrt($margin * $margin + 2.0 * $core_area) - $margin) / 2.0}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {2.0 * $core_height + 2.0 * $margin}]
  set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin}]
  set die_height [expr {$core_height + 2.0 * $margin}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
}
