# Die and core size

# Bar the flow's dont-use cells before the floorplan stage repairs timing, as later stages do
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(SCAN_FLOP_PREFIXES) plain_prefix scan_prefix

# Add up cells as they stand after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$master getName]
  if { [regsub "^$plain_prefix" $name $scan_prefix scan_name] } {
    set master [$db findMaster $scan_name]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Floorplan: %.1f um2 of cells with %d scan flops, %.1f um2 of macros" $cell_area $flop_count $macro_area]

# Solve for the core, taps included: each row holds an endcap at both ends and a tap every tap distance
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(DIE_MARGIN)
set taps_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps_area) / $utilization}]
  set core_height [expr {(-2.0 * ($aspect - 1.0) * $margin + sqrt(pow(2.0 * ($aspect - 1.0) * $margin, 2) + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set taps_per_row [expr {2 + ceil($core_width / $::env(TAP_DISTANCE))}]
  set taps_area [expr {$rows * $taps_per_row * $tap_area}]
}

# Snap the core to whole rows and sites, the margin to whole rows. A fixed outline, where set,
# stands in place of the solved one, so that the macros and the grid stay where they are
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if { [info exists ::env(FLOORPLAN_CORE_ROWS)] && $::env(FLOORPLAN_CORE_ROWS) ne "" } {
  puts [format "Floorplan: the outline is fixed at %d rows of %d sites (solved: %d rows of %d sites)" \
    $::env(FLOORPLAN_CORE_ROWS) $::env(FLOORPLAN_CORE_SITES) $rows $sites]
  set rows $::env(FLOORPLAN_CORE_ROWS)
  set sites $::env(FLOORPLAN_CORE_SITES)
}
set margin [expr {round($margin / $row_height) * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: core %.2f x %.2f um (%d rows), die %.2f x %.2f um, aspect %.3f, about %.0f um2 of taps" \
  $core_width $core_height $rows $die_width $die_height [expr {$die_width / $die_height}] $taps_area]
