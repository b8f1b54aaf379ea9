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

# Find the macro columns: the x spans of the macros with their halos, joined where they overlap
set spans [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu - $::env(MACRO_ROWS_HALO_X)}] \
      [expr {double([$box xMax]) / $dbu + $::env(MACRO_ROWS_HALO_X)}]]
  }
}
set macro_columns [list]
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if { [llength $macro_columns] > 0 && $low <= [lindex $macro_columns end 1] } {
    lset macro_columns end 1 [expr {max($high, [lindex $macro_columns end 1])}]
  } else {
    lappend macro_columns $span
  }
}

# Core grid: M1 followpins, horizontal M6 straps and vertical M7 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# Lay each M6 strap centred on a rail of its own net. A strap of the other net over a rail would
# cut that rail's via stack to M7, so VDD and VSS straps stand an odd number of rails apart
set m6_width $::env(PDN_M6_STRAP_WIDTH)
set m6_pitch $::env(PDN_M6_STRAP_PITCH)
set rails_apart [expr {int(round($m6_pitch / 2 / $row_height))}]
if { $rails_apart % 2 == 0 || abs($rails_apart * $row_height * 2 - $m6_pitch) > 1e-6 } {
  utl::error FLW 931 "PDN_M6_STRAP_PITCH $m6_pitch is not twice an odd number of rows."
}
set vdd_rail [expr {$first_vdd_rail + 2 * $::env(PDN_M6_FIRST_RAIL_PAIR)}]
set vss_rail [expr {$vdd_rail + $rails_apart}]
set m6_offset [expr {$vdd_rail * $row_height}]
set m6_spacing [expr {$rails_apart * $row_height - $m6_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing $m6_spacing -starts_with POWER
puts [format "Power grid: M6 straps %.3f um wide, VDD on rail %d and VSS on rail %d of every %.2f um" \
  $m6_width $vdd_rail $vss_rail $m6_pitch]

# Place the M7 strap pairs on a lattice. Every pair that touches a macro column stays, and in the
# gaps between the columns every Nth pair, but at least two, so that every rail and M6 strap in
# a narrow channel reaches two straps of its net. N is the largest that keeps the gap pairs within
# PDN_M7_SPARSE_PITCH, which the M1 rails between stacks allow, and the lattice pitch is the
# smallest from PDN_M7_STRAP_PITCH up, in steps of four tracks, that keeps the straps within
# PDN_M7_TRACK_SHARE of the M7 tracks. The macros draw about ten times the current density of
# the rows, so the straps go where the current is
set m7 [$tech findLayer M7]
set m7_width $::env(PDN_M7_STRAP_WIDTH)
set m7_track [expr {double([$m7 getPitch]) / $dbu}]
set m7_blocked [expr {$m7_width + 2.0 * ([$m7 getSpacing [expr {round($m7_width * $dbu)}] [$core dy]] \
  + [$m7 getWidth] / 2) / $dbu}]
for {set m7_pitch $::env(PDN_M7_STRAP_PITCH)} {$m7_pitch < $::env(PDN_M7_SPARSE_PITCH)} {set m7_pitch [expr {$m7_pitch + 4 * $m7_track}]} {
  set step [expr {max(1, int($::env(PDN_M7_SPARSE_PITCH) / $m7_pitch))}]
  set kept [list]
  set gap [list]
  set index 0
  for {set x [expr {$core_lx + $m7_pitch / 4}]} {$x + $m7_pitch / 2 + $m7_width / 2 < $core_ux} {set x [expr {$x + $m7_pitch}]} {
    set dense 0
    foreach column $macro_columns {
      if { $x - $m7_width / 2 < [lindex $column 1] && $x + $m7_pitch / 2 + $m7_width / 2 > [lindex $column 0] } {
        set dense 1
      }
    }
    if { $dense } {
      lappend kept $x
    } else {
      lappend gap [list $x $index]
    }
    set last [expr {$x + $m7_pitch / 2 + $m7_width / 2 + $m7_pitch >= $core_ux}]

    # Choose the pairs of a gap when it ends
    if { [llength $gap] > 0 && ($dense || $last) } {
      set chosen [list]
      foreach entry $gap {
        if { [lindex $entry 1] % $step == 0 } {
          lappend chosen [lindex $entry 0]
        }
      }
      if { [llength $chosen] < 2 } {
        set chosen [list [lindex $gap 0 0] [lindex $gap end 0]]
        if { [llength $gap] > 3 } {
          set chosen [list [lindex $gap [expr {[llength $gap] / 3}] 0] [lindex $gap [expr {2 * [llength $gap] / 3}] 0]]
        }
      }

      # Keep the pair next to each core edge, so that a pad column near the die edge has a strap
      if { [lindex $gap 0 1] == 0 } {
        lappend chosen [lindex $gap 0 0]
      }
      if { $last && !$dense } {
        lappend chosen [lindex $gap end 0]
      }
      foreach chosen_x [lsort -unique -real $chosen] {
        lappend kept $chosen_x
      }
      set gap [list]
    }
    incr index
  }
  set kept [lsort -real $kept]
  set m7_share [expr {2.0 * [llength $kept] * $m7_blocked / ($core_ux - $core_lx)}]
  if { $m7_share <= $::env(PDN_M7_TRACK_SHARE) } {
    break
  }
}

foreach x $kept {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -offset [expr {$x - $core_lx}] -number_of_straps 1 -snap_to_grid
}
puts [format "Power grid: M7 pairs every %.2f um over %d macro columns and every %.2f um between them, %d pairs,\
  about %.1f%% of the M7 tracks" $m7_pitch [llength $macro_columns] [expr {$m7_pitch * $step}] [llength $kept] \
  [expr {100 * $m7_share}]]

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
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_spans [list]
for {set y [expr {$core_ly + $m6_offset}]} {$y < $core_uy} {set y [expr {$y + $m6_pitch}]} {
  lappend row_spans [blocked_span $m6 $y $m6_width]
  if { $y + $rails_apart * $row_height < $core_uy } {
    lappend row_spans [blocked_span $m6 [expr {$y + $rails_apart * $row_height}] $m6_width]
  }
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
