# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the macros of each kind, in name order
proc macros_of { block master_name } {
  set names [list]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set scoreboard [macros_of $block $::env(SCOREBOARD_MACRO)]
set pending [macros_of $block $::env(PENDING_MACRO)]
if { [llength $scoreboard] != 4 || [llength $pending] != 8 } {
  utl::error FLW 911 "Expected 4 scoreboard and 8 pending-buffer macros, found [llength $scoreboard] and [llength $pending]."
}

# Place one pair of macros with their pin edges (the left edge in R0) facing a shared channel.
# place_macro puts the pins on tracks and may move a macro up by part of a pitch; step back down
# where that takes it over the core's top edge
proc place_pair { block names x y } {
  set dbu [$block getDbUnitsPerMicron]
  set core_top [[$block getCoreArea] yMax]
  set step [expr {double([[[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)] getPitch]) / $dbu}]
  set width [expr {double([[[$block findInst [lindex $names 0]] getMaster] getWidth]) / $dbu}]

  # Move the pair right until the first vertical track of the access layer beyond the mirrored
  # macro's pin edge lies a set gap from that edge. The pins are 24 nm wide and 24 nm from the
  # supply pins, and the router reaches them from a via on that track cleanly only within a window
  # of about 3 to 34 nm, so each macro of the pair is kept inside it
  set access_layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_ACCESS_LAYER)]
  set tracks [[$block findTrackGrid $access_layer] getGridX]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set gap [expr {round($::env(MACRO_PIN_TRACK_GAP) * $dbu)}]
  set pin_edge [expr {round(($x + $width) * $dbu)}]
  set shift [expr {(([lindex $tracks 0] - $gap - $pin_edge) % $track_pitch + $track_pitch) % $track_pitch}]
  set x [expr {$x + double($shift) / $dbu}]

  # Step the pair right by whole access-layer pitches while a track of the pin layer's other
  # direction runs inside the last pin width of the mirrored macro's pin edge. On the outline of
  # version 2.2 such a track 9 nm inside the scoreboard macros' edge left the router 214
  # violations at their pins; on the outline of version 2.0 it lay 33 nm inside
  set pin_layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
  set cross_tracks [[$block findTrackGrid $pin_layer] getGridX]
  set cross_pitch [expr {[lindex $cross_tracks 1] - [lindex $cross_tracks 0]}]
  set clear [expr {round($::env(MACRO_PIN_WIDTH) * $dbu)}]
  for {set tries 0} {$tries < $cross_pitch} {incr tries} {
    set edge [expr {round(($x + $width) * $dbu)}]
    set inside [expr {(($edge - [lindex $cross_tracks 0]) % $cross_pitch + $cross_pitch) % $cross_pitch}]
    if { $inside >= $clear } {
      break
    }
    set x [expr {$x + double($track_pitch) / $dbu}]
  }

  foreach name $names orient {MY R0} offset [list 0 [expr {$width + $::env(MACRO_CHANNEL)}]] {
    set macro_y $y
    place_macro -macro_name $name -location [list [expr {$x + $offset}] $macro_y] -orientation $orient
    while { [[[$block findInst $name] getBBox] yMax] > $core_top } {
      set macro_y [expr {$macro_y - $step}]
      [$block findInst $name] setPlacementStatus PLACED
      place_macro -macro_name $name -location [list [expr {$x + $offset}] $macro_y] -orientation $orient
    }
  }
  return $x
}

# Find the heights and widths
set sb_master [[$block findInst [lindex $scoreboard 0]] getMaster]
set pq_master [[$block findInst [lindex $pending 0]] getMaster]
set sb_height [expr {double([$sb_master getHeight]) / $dbu}]
set pq_height [expr {double([$pq_master getHeight]) / $dbu}]
set macro_width [expr {double([$sb_master getWidth]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel}]

# Put each macro column in a gap between two pad columns of the bump field, which alternate
# between VDD and VSS every half pitch, so that each macro has a pad column of each net beside it.
# The six columns take the six gaps nearest the core's centre, scoreboard pair first
set bump_x [lindex $::env(BUMP_VDD_ORIGIN) 0]
set half_pitch [expr {$::env(BUMP_PITCH) / 2.0}]
set pad_size $::env(BUMP_PAD_SIZE)
if { abs($channel + $macro_width - $half_pitch) > 1e-3 || abs($::env(MACRO_ZONE_GAP) - $channel) > 1e-3 } {
  utl::error FLW 912 [format "MACRO_CHANNEL and MACRO_ZONE_GAP must be %.2f um, half a bump pitch less a macro width." \
    [expr {$half_pitch - $macro_width}]]
}
set first_gap [expr {round((($core_lx + $core_ux) / 2 - 2.5 * $half_pitch - $bump_x - $half_pitch / 2) / $half_pitch)}]
set gap_centre [expr {$bump_x + ($first_gap + 0.5) * $half_pitch}]
if { $half_pitch - $pad_size < $macro_width } {
  utl::error FLW 913 "A macro is wider than the gap between two pad columns."
}
set sb_x [expr {$gap_centre - $macro_width / 2}]
set pq_x [expr {$sb_x + $pair_width + $::env(MACRO_ZONE_GAP)}]
if { $sb_x < $core_lx || $pq_x + 2 * $pair_width + $channel > $core_ux } {
  utl::error FLW 914 "The macro columns do not fit in the core at this bump phase."
}
puts [format "Macros: scoreboard zone %.2f to %.2f um, pending zone %.2f to %.2f um, first gap between pad columns centred at %.2f um" \
  $sb_x [expr {$sb_x + $pair_width}] $pq_x [expr {$pq_x + 2 * $pair_width + $channel}] $gap_centre]

# Place banks 0 and 1 on the north edge, 2 and 3 on the south edge
place_pair $block [lrange $scoreboard 0 1] $sb_x [expr {$core_uy - $sb_height}]
place_pair $block [lrange $scoreboard 2 3] $sb_x $core_ly

# Place pending pairs 0 and 1 on the north edge, 2 and 3 on the south edge, a channel apart
set placed_x [place_pair $block [lrange $pending 0 1] $pq_x [expr {$core_uy - $pq_height}]]
place_pair $block [lrange $pending 2 3] [expr {$placed_x + $pair_width + $channel}] [expr {$core_uy - $pq_height}]
set placed_x [place_pair $block [lrange $pending 4 5] $pq_x $core_ly]
place_pair $block [lrange $pending 6 7] [expr {$placed_x + $pair_width + $channel}] $core_ly

# Fix the macros and give each a halo
foreach name [concat $scoreboard $pending] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo_x_dbu [expr {round($halo_x * $dbu)}]
  set halo_y_dbu [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
  lassign [$inst getLocation] x y
  puts [format "Macros: %-40s %-4s at %.3f %.3f" $name [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
