# Tap and endcap cells

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give a tap to every row that got none, such as the short rows between macros
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $tapped [$box yMin]] } {
    foreach x [dict get $tapped [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
      }
    }
  }
  if { $has_tap } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site_width * $site_width}]
  set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
}
puts "Taps: $added rows without a tap got one"
