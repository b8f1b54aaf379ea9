# Power feed points from the bump plan

# VDD and VSS bumps each sit on a square grid, the VSS grid moved by half a pitch in x and y, and
# each pad feeds every M7 strap of its net under it. The block's phase on that field is fixed in
# the flow's settings before the grid is laid
foreach name {BUMP_PITCH BUMP_PAD_SIZE BUMP_VDD_ORIGIN} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
set bump_pitch $::env(BUMP_PITCH)
set pad_size $::env(BUMP_PAD_SIZE)
lassign $::env(BUMP_VDD_ORIGIN) phase_x phase_y

# One feed point in the middle of the part of each strap that a pad covers. A chip that joins the
# strap along the whole of that part can be modelled by FEED_STEP: the part then gets as many points
# as whole steps fit in it, spread evenly
set feed_step [expr {[info exists ::env(FEED_STEP)] ? $::env(FEED_STEP) : $pad_size}]
set feed_layer M7

foreach name {LEF_FILES DEF_FILE OUT_FILE} {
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
set layer [[[ord::get_db] getTech] findLayer $feed_layer]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Find the macros
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Return the gap between a span and the nearest of the pads at the given centres
proc pad_gap { low high centres } {
  global pad_size
  set gap 1e9
  foreach centre $centres {
    set gap [expr {min($gap, max(0.0, $low - $centre - $pad_size / 2, $centre - $pad_size / 2 - $high))}]
  }
  return $gap
}

# Return the longest distance from a point of a span to the nearest of the pads at the given
# centres. Along a macro this is the length of strap that carries the macro current to its far end
proc pad_reach { low high centres } {
  global bump_pitch pad_size
  set points [list $low $high]
  foreach centre $centres {
    set middle [expr {$centre + $bump_pitch / 2}]
    if { $middle > $low && $middle < $high } {
      lappend points $middle
    }
  }
  set reach 0.0
  foreach point $points {
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($point - $centre))}]
    }
    set reach [expr {max($reach, $nearest - $pad_size / 2)}]
  }
  return $reach
}

# Return the centres of the pads of a grid that starts at origin and cover at least one of the
# given strap positions; only these pads feed the grid
proc fed_centres { origin positions } {
  global bump_pitch pad_size
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set centres [list]
  for {set centre [expr {$origin - ceil(($origin - $low) / $bump_pitch + 1) * $bump_pitch}]} {$centre - $pad_size / 2 <= $high} {set centre [expr {$centre + $bump_pitch}]} {
    foreach position $positions {
      if { abs($position - $centre) <= $pad_size / 2 } {
        lappend centres $centre
        break
      }
    }
  }
  return $centres
}

# Return the centres of the pads of a grid that starts at origin and overlap a span
proc span_centres { origin low high } {
  global bump_pitch pad_size
  set centres [list]
  for {set centre [expr {$origin - ceil(($origin - $low) / $bump_pitch + 1) * $bump_pitch}]} {$centre - $pad_size / 2 < $high} {set centre [expr {$centre + $bump_pitch}]} {
    if { $centre + $pad_size / 2 > $low } {
      lappend centres $centre
    }
  }
  return $centres
}

# Return the distance from a die edge to the nearest of the pad centres
proc edge_distance { edge centres } {
  set distance 1e9
  foreach centre $centres {
    set distance [expr {min($distance, abs($centre - $edge))}]
  }
  return $distance
}

# Collect each net's vertical straps on the feed layer, as x and the y span
set strap_sets [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    puts "FAIL: no net $net_name"
    exit 1
  }
  set straps [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer && [$wire getDY] > [$wire getDX] } {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    puts "FAIL: $net_name has no strap on $feed_layer"
    exit 1
  }
  dict set strap_sets $net_name $straps
}

# Report how far each macro lies from a feeding pad of each net: the gap across to the nearest pad
# column and the length of strap along the macro beyond the nearest pad row
set half_pitch [expr {$bump_pitch / 2}]
set bump_offsets [dict create VDD [list $phase_x $phase_y] VSS [list [expr {$phase_x + $half_pitch}] [expr {$phase_y + $half_pitch}]]]
set macro_worst 0.0
set edge_worst 0.0
dict for {net_name origin} $bump_offsets {
  lassign $origin origin_x origin_y
  set straps [dict get $strap_sets $net_name]
  set columns [fed_centres $origin_x [lmap strap $straps {lindex $strap 0}]]
  set rows [span_centres $origin_y [lindex $straps 0 1] [lindex $straps 0 2]]
  foreach macro $macros {
    lassign $macro lx ly ux uy
    set macro_worst [expr {max($macro_worst, hypot([pad_gap $lx $ux $columns], max(0.0, [pad_reach $ly $uy $rows])))}]
  }
  foreach distance [list [edge_distance 0 $columns] [edge_distance $die_ux $columns] \
    [edge_distance 0 $rows] [edge_distance $die_uy $rows]] {
    set edge_worst [expr {max($edge_worst, $distance)}]
  }
}
puts [format "Power sources: VDD bumps at (%.3f, %.3f) and every %.0f um, VSS moved by half a pitch, %.0f um pads" \
  $phase_x $phase_y $bump_pitch $pad_size]
puts [format "Power sources: farthest macro point %.1f um from a pad of each net, farthest die edge %.1f um from a feeding pad column or row" \
  $macro_worst $edge_worst]

set text [list "# Generated by scripts/power_sources.tcl from the bump plan and [file tail $::env(DEF_FILE)]; do not edit" "" "\[power\]"]
set failures 0
foreach net_name [dict keys $bump_offsets] {
  set straps [dict get $strap_sets $net_name]

  # Put a feed point on each strap under each pad, in the middle of the part that the pad covers
  lassign [dict get $bump_offsets $net_name] offset_x offset_y
  set points [list]
  set pads 0
  set first_x [expr {$offset_x - ceil($offset_x / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$offset_y - ceil($offset_y / $bump_pitch) * $bump_pitch}]
  for {set bump_x $first_x} {$bump_x - $pad_size / 2 < $die_ux} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y - $pad_size / 2 < $die_uy} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set pad_points 0
      foreach strap $straps {
        lassign $strap x low high
        set bottom [expr {max($low, $bump_y - $pad_size / 2)}]
        set top [expr {min($high, $bump_y + $pad_size / 2)}]
        if { abs($x - $bump_x) > $pad_size / 2 || $bottom >= $top } {
          continue
        }
        set count [expr {max(1, int(floor(($top - $bottom) / $feed_step + 1e-6)))}]
        for {set index 0} {$index < $count} {incr index} {
          lappend points [format {["%s", %.3f, %.3f]} $feed_layer $x [expr {$bottom + ($top - $bottom) * ($index + 0.5) / $count}]]
        }
        incr pad_points
      }
      if { $pad_points > 0 } {
        incr pads
      }
    }
  }
  if { [llength $points] == 0 } {
    puts "FAIL: no $feed_layer strap of $net_name lies under a pad"
    incr failures
  }
  puts "Power sources: $net_name has [llength $points] feed points under $pads pads, on [llength $straps] straps"
  lappend text "sources.$net_name = \[[join $points {, }]\]"
}
if { $failures > 0 } {
  exit 1
}

set file [open $::env(OUT_FILE) w]
puts $file [join $text "\n"]
close $file
puts "Power sources: wrote $::env(OUT_FILE)"
