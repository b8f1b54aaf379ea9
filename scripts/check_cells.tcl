# Utilization and threshold voltage mix

set slvt_limit 32.0

foreach name {LEF_FILES DEF_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking the cells of [file tail $::env(DEF_FILE)]"

# Add up areas by kind: fill and decap cells are left out, taps count towards utilization
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0 taps 0 fill 0 macros 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match "TAPCELL*" $name] } {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif { [$master isFiller] || [string match "DECAP*" $name] || [string match "FILLER*" $name] } {
    dict incr counts fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      *_SL { dict incr counts SLVT }
      *_R { dict incr counts RVT }
      *_L { dict incr counts LVT }
      default { dict incr counts other }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "  core %.0f um2: cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
puts [format "  utilization %.1f%% (cells, taps and macros over the core)" $utilization]

# Hold SLVT to its share of the logic cells
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts other]}]
if { $cells == 0 } {
  puts "FAIL: no logic cells in [file tail $::env(DEF_FILE)]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "  %d logic cells: LVT %d, RVT %d, SLVT %d, other %d; %d taps, %d fill and decap, %d macros" \
  $cells [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts other] \
  [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
# The specification's limit counts instances. Logic cells are judged, the smallest count and so
# the largest share; the shares of the placed instances (taps and macros added) and of every
# instance (fill and decap too) are given beside it
set placed [expr {$cells + [dict get $counts taps] + [dict get $counts macros]}]
set every [expr {$placed + [dict get $counts fill]}]
puts [format "  SLVT share: %.1f%% of %d logic cells, %.1f%% of %d placed instances without fill and decap, %.1f%% of all %d instances" \
  $share $cells [expr {100.0 * [dict get $counts SLVT] / $placed}] $placed [expr {100.0 * [dict get $counts SLVT] / $every}] $every]
set text [format "SLVT is %.1f%% of the logic cells, the largest of the three shares" $share]
if { $share > $slvt_limit } {
  puts "FAIL: $text, limit ${slvt_limit}%"
  puts "Cell check: 1 failures"
  exit 1
}
puts "pass: $text, limit ${slvt_limit}%"
puts "Cell check: all passed"
