# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the row height and which rail of the first row is VDD
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set first_vdd_rail 1
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] == [$core yMin] } {
    if { [$row getOrient] == "R0" || [$row getOrient] == "MY" } {
      set first_vdd_rail 1
    } else {
      set first_vdd_rail 0
    }
  }
}

# Core grid: M1 followpins, horizontal M6 straps and vertical M7 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# Lay each M6 strap centred on a rail of its own net. A strap of the other net over a rail would
# cut that rail's via stack to M7, so VDD and VSS straps stand an odd number of rails apart. These
# straps serve the rows between the macro rows only: in the macro rows the macros' own M6 straps,
# lengthened across the channels, take their tracks
set m6_width $::env(PDN_M6_STRAP_WIDTH)
set m6_pitch $::env(PDN_M6_STRAP_PITCH)
set rails_apart [expr {int(round($m6_pitch / 2 / $row_height))}]
if { $rails_apart % 2 == 0 || abs($rails_apart * $row_height * 2 - $m6_pitch) > 1e-6 } {
  utl::error FLW 931 "PDN_M6_STRAP_PITCH $m6_pitch is not twice an odd number of rows."
}
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set rows_low $core_uy
set rows_high $core_ly
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMin] == [$core yMin] } {
      set rows_low [expr {min($rows_low, double([$box yMax]) / $dbu + $::env(MACRO_ROWS_HALO_Y))}]
    } else {
      set rows_high [expr {max($rows_high, double([$box yMin]) / $dbu - $::env(MACRO_ROWS_HALO_Y))}]
    }
  }
}
set vdd_rail [expr {$first_vdd_rail + 2 * int(ceil((($rows_low - $core_ly) / $row_height - $first_vdd_rail) / 2.0))}]
set vss_rail [expr {$vdd_rail + $rails_apart}]
set m6_offset [expr {$vdd_rail * $row_height}]
set m6_spacing [expr {$rails_apart * $row_height - $m6_width}]
set m6_count [expr {int(floor(($rows_high - $core_ly - $m6_offset - $rails_apart * $row_height) / $m6_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing $m6_spacing -starts_with POWER -number_of_straps $m6_count
puts [format "Power grid: %d pairs of M6 straps %.3f um wide from %.2f to %.2f um, VDD on rail %d and VSS on rail %d of every %.2f um" \
  $m6_count $m6_width [expr {$core_ly + $m6_offset}] [expr {$core_ly + $m6_offset + ($m6_count - 1) * $m6_pitch + $rails_apart * $row_height}] \
  $vdd_rail $vss_rail $m6_pitch]

# Lay the M7 straps in bands under the pad columns of the bump field, which alternate between
# VDD and VSS every half pitch. Each band holds PDN_M7_BAND_STRAPS straps of its pad's net, spread
# evenly under the pad so that each gets a feed point, and one strap of the other net in the
# middle, so that the other net's rails in the band reach a stack. The macros stand in the gaps
# between the bands and reach them through their M6 straps, which are lengthened into the bands
# after the grid is built: a macro's strap reaches the straps of its net up to the band's middle
proc m7_blocked { width } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set spacing [$layer getSpacing [expr {round($width * $dbu)}] [[[ord::get_db_block] getCoreArea] dy]]
  return [expr {$width + 2.0 * ($spacing + [$layer getWidth] / 2) / $dbu}]
}
set m7_width $::env(PDN_M7_STRAP_WIDTH)
set thin_width $::env(PDN_M7_THIN_STRAP_WIDTH)
set half_pitch [expr {$::env(BUMP_PITCH) / 2.0}]
set pad_size $::env(BUMP_PAD_SIZE)
set band_straps $::env(PDN_M7_BAND_STRAPS)
set span [expr {$pad_size - $m7_width - 2 * $::env(PDN_M7_BAND_MARGIN)}]
set bump_x [lindex $::env(BUMP_VDD_ORIGIN) 0]
set die_ux [expr {double([[$block getDieArea] xMax]) / $dbu}]
set m7_straps [list]
set bands 0
set gaps 0
for {set column [expr {int(floor(-$bump_x / $half_pitch))}]} {$bump_x + $column * $half_pitch - $pad_size / 2 < $die_ux} {incr column} {
  set centre [expr {$bump_x + $column * $half_pitch}]
  set own [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set other [expr {$column % 2 == 0 ? "VSS" : "VDD"}]
  if { $centre - $span / 2 - $m7_width / 2 < $core_lx || $centre + $span / 2 + $m7_width / 2 > $core_ux } {
    continue
  }
  for {set index 0} {$index <= $band_straps} {incr index} {
    set x [expr {$centre - $span / 2 + $span * $index / $band_straps}]
    lappend m7_straps [list $x [expr {2 * $index == $band_straps ? $other : $own}] $m7_width]
  }
  incr bands

  # Give a macro in the gap east of the band a narrow strap of each net, so that its M6 straps
  # join the grid and its M4 stripes have stacks of their own
  set gap_centre [expr {$centre + $half_pitch / 2}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && abs(([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu - $gap_centre) < 1.0 } {
      lappend m7_straps [list [expr {$gap_centre - $::env(PDN_M7_GAP_OFFSET)}] $own $thin_width]
      lappend m7_straps [list [expr {$gap_centre + $::env(PDN_M7_GAP_OFFSET)}] $other $thin_width]
      incr gaps
      break
    }
  }
}
set m7_share 0.0
foreach strap $m7_straps {
  set m7_share [expr {$m7_share + [m7_blocked [lindex $strap 2]] / ($core_ux - $core_lx)}]
}
if { $band_straps % 2 != 0 } {
  utl::error FLW 933 "PDN_M7_BAND_STRAPS must be even, so that the other net's strap stands in the middle."
}
if { $m7_share > $::env(PDN_M7_TRACK_SHARE) } {
  utl::error FLW 932 [format "The M7 straps take %.1f%% of the tracks, more than PDN_M7_TRACK_SHARE." [expr {100 * $m7_share}]]
}

foreach strap $m7_straps {
  lassign $strap x net width
  add_pdn_stripe -grid core -layer M7 -width $width -pitch [expr {2 * $half_pitch}] -nets $net \
    -offset [expr {$x - $width / 2 - $core_lx}] -number_of_straps 1 -snap_to_grid
}
puts [format "Power grid: %d M7 bands of %d straps of the pad's net and one of the other, a pair in %d macro gaps,\
  about %.1f%% of the M7 tracks" $bands $band_straps $gaps [expr {100 * $m7_share}]]

# Stack vias from the rails to M7, and join M6 to M7; V6 cuts stand 78 nm apart, as the cut spacing rule asks.
# A rail stack stands under every M7 strap at every rail of its net, so its M2 to M5 pads, as wide
# as the strap, would wall off the vertical tracks of M3 and M5 along the whole strap. It carries
# the current of one rail between two straps, under 15 uA, so a few cuts across are enough
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.078 0.078} -max_columns $::env(PDN_RAIL_STACK_CUTS)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join each rail to the M6 strap above it by a single cut, which keeps the grid builder from
# counting the rail as cut off. Left free, it fills the whole overlap with one via array whose
# M2 to M5 bars would wall off the vertical tracks. The real stacks come after the grid is built
add_pdn_connect -grid core -layers {M1 M6} -max_columns 1 -max_rows 1

# Macro grids, one for each macro cell: M6 straps over the M4 supply stripes, joined to them by
# via arrays along the whole stripe and to every M7 strap that crosses the macro. Find the stripe
# centres of each net first, relative to the macro's lower edge
set pin_layer [$tech findLayer $::env(MACRO_PIN_LAYER)]
set macro_width $::env(PDN_MACRO_M6_STRAP_WIDTH)
set macro_cells [list $::env(SCOREBOARD_MACRO) $::env(PENDING_MACRO)]
set stripes [dict create]
set unit 0.0
foreach cell $macro_cells {
  set centres [dict create]
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    set type [$mterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $pin_layer && [$box getDX] > [$box getDY] } {
          dict lappend centres $type [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set power [lsort -real [dict get $centres POWER]]
  set ground [lsort -real [dict get $centres GROUND]]
  set stripe_pitch [expr {[lindex $power 1] - [lindex $power 0]}]
  dict set stripes $cell [list $power $ground $stripe_pitch]
  set unit [expr {max($unit, $stripe_pitch)}]
}

# Return the M6 tracks that a strap blocks, as a span of y
set m6 [$tech findLayer M6]
proc blocked_span { layer y width } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keepout [expr {([$layer getSpacing [expr {round($width * $dbu)}] [[[ord::get_db_block] getCoreArea] dx]] \
    + [$layer getWidth] / 2.0) / $dbu}]
  return [list [expr {$y - $width / 2 - $keepout}] [expr {$y + $width / 2 + $keepout}]]
}

# Choose the macro strap pitch, a whole number of stripe pitches of every macro cell and at least
# PDN_MACRO_M6_STRAP_PITCH, as the smallest that keeps all M6 straps within PDN_M6_TRACK_SHARE of
# the M6 tracks. The straps of the rows come first, since the macro straps share their tracks
set row_spans [list]
for {set index 0} {$index < $m6_count} {incr index} {
  set y [expr {$core_ly + $m6_offset + $index * $m6_pitch}]
  lappend row_spans [blocked_span $m6 $y $m6_width]
  lappend row_spans [blocked_span $m6 [expr {$y + $rails_apart * $row_height}] $m6_width]
}
for {set pitch [expr {ceil($::env(PDN_MACRO_M6_STRAP_PITCH) / $unit - 1e-6) * $unit}]} {$pitch < $core_uy - $core_ly} {set pitch [expr {$pitch + $unit}]} {
  set spans $row_spans
  set offsets [dict create]
  foreach cell $macro_cells {
    lassign [dict get $stripes $cell] power ground stripe_pitch
    set first [lindex $power 0]
    set second [lindex $ground [expr {min([llength $ground] - 1, int(floor(($first + $pitch / 2 - [lindex $ground 0]) / $stripe_pitch)))}]]
    dict set offsets $cell [list $first $second]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != $cell } {
        continue
      }
      set low [expr {double([[$inst getBBox] yMin]) / $dbu}]
      set height [expr {double([[$inst getBBox] dy]) / $dbu}]
      foreach start [list $first $second] {
        for {set y $start} {$y + $macro_width / 2 <= $height} {set y [expr {$y + $pitch}]} {
          lappend spans [blocked_span $m6 [expr {$low + $y}] $macro_width]
        }
      }
    }
  }
  set blocked 0.0
  set reached $core_ly
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reached)}]
    set high [expr {min($high, $core_uy)}]
    if { $high > $low } {
      set blocked [expr {$blocked + $high - $low}]
      set reached $high
    }
  }
  set m6_share [expr {$blocked / ($core_uy - $core_ly)}]
  if { $m6_share <= $::env(PDN_M6_TRACK_SHARE) } {
    break
  }
}

foreach cell $macro_cells {
  lassign [dict get $stripes $cell] power ground stripe_pitch
  lassign [dict get $offsets $cell] first second
  define_pdn_grid -macro -name macro_$cell -cells $cell -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_stripe -grid macro_$cell -layer M6 -width $macro_width -pitch $pitch -offset $first \
    -spacing [expr {$second - $first - $macro_width}] -starts_with POWER
  add_pdn_connect -grid macro_$cell -layers [list $::env(MACRO_PIN_LAYER) M6] -cut_pitch {0.078 0.078}
  add_pdn_connect -grid macro_$cell -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid macro_$cell -layers [list $::env(MACRO_PIN_LAYER) M7] -cut_pitch {0.078 0.078}
  puts [format "Power grid: %s gets M6 straps %.3f um wide over one M4 stripe in %d of each net, %.3f um apart" \
    $cell $macro_width [expr {int(round($pitch / $stripe_pitch))}] $pitch]
}
puts [format "Power grid: the M6 straps take about %.1f%% of the M6 tracks" [expr {100 * $m6_share}]]
