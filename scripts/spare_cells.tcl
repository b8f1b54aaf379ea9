# Spare cell list

foreach name {ODB_FILE SPARE_LIST SPARE_PITCH} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Spare cells: FAIL, $name is not given"
    exit 1
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
puts "Spare cells: reading [file tail $::env(ODB_FILE)]"

# Collect the spares with their places, and how far each lies from the centre of its square
set spares [list]
set clusters [dict create]
set area 0.0
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(\d+)_(\d+)_} $name -> column square] } {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lappend spares [list $name [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict incr clusters "$column $square"
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

  set box [$inst getBBox]
  set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
  set centre_y [expr {[$core yMin] + $square * $pitch + $pitch / 2}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_name $name
  }
}
if { [llength $spares] == 0 } {
  puts "Spare cells: FAIL, no instance named spare_* in [file tail $::env(ODB_FILE)]"
  exit 1
}

# Write the list, sorted by name so that it compares line by line
file mkdir [file dirname $::env(SPARE_LIST)]
set file [open $::env(SPARE_LIST) w]
puts $file "# Spare cells of the final layout, written by scripts/spare_cells.tcl: instance, cell, x and y in um"
foreach spare [lsort -dictionary -index 0 $spares] {
  puts $file [format "%s\t%s\t%.3f\t%.3f" {*}$spare]
}
close $file

puts [format "Spare cells: %d clusters, %d cells, %.2f um2" [dict size $clusters] [llength $spares] $area]
puts [format "Spare cells: every cell within %.2f um (x plus y) of its square's centre, the farthest %s" \
  [ord::dbu_to_microns $farthest] $farthest_name]
puts "Spare cells: list in $::env(SPARE_LIST)"
