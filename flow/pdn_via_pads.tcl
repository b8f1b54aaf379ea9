# Via pads of the supply stacks

# The grid builder sizes each pad to its cut array, and two such pads break rules of the layout
# deck. A row of five V4 cuts, on an M7 strap that a macro halo cuts short, leaves an M5 pad of 14
# minimum widths, and M5 may not be an even multiple of its minimum width, so those pads grow by one
# width. A V1 row ends with 5 nm of M2 beyond its last cut, which the deck does not count as an end
# cap, so a signal V1 on the next track needs 30 nm corner to corner. Each row's M2 bar is lengthened
# to a real end cap, after which 27 nm is enough. The via arrays between the macros' M4 stripes and
# the M6 macro straps end with a cut flush with the end of their M5 bar, and the deck wants 11 nm of
# M5 beyond a V5 cut on two opposite sides, so those bars are lengthened by one minimum width.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m1 [$tech findLayer M1]
set v1 [$m1 getUpperLayer]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set m5_width [$m5 getMinWidth]
set end_cap [expr {round($::env(PDN_V1_END_CAP) * $dbu)}]

# Return the bounds of a via's shapes on a layer, placed at the via's origin
proc via_bounds { wire layer } {
  set via [$wire getBlockVia]
  lassign [$wire getViaXY] x y
  set bounds {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] != $layer } {
      continue
    }
    set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    if { $bounds == {} } {
      set bounds $shape
    } else {
      lassign $bounds lx ly ux uy
      lassign $shape sx sy tx ty
      set bounds [list [expr {min($lx, $sx)}] [expr {min($ly, $sy)}] [expr {max($ux, $tx)}] [expr {max($uy, $ty)}]]
    }
  }
  return $bounds
}

set widened 0
set capped 0
set lengthened 0
set v5 [$m5 getUpperLayer]
set enclosure [expr {round($::env(PDN_V5_END_ENCLOSURE) * $dbu)}]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  set swire [lindex [$net getSWires] 0]

  # Collect the M5 pads and the V1 rows first, since new shapes join the same wire lists
  set m5_pads [list]
  set m5_bars [list]
  set v1_rows [list]
  foreach wire_set [$net getSWires] {
    foreach wire [$wire_set getWires] {
      if { [$wire isVia] } {
        if { [$wire getBlockVia] == "NULL" } {
          continue
        }
        set via [$wire getBlockVia]
        if { [$via getBottomLayer] == $m1 } {
          lappend v1_rows [list [via_bounds $wire $v1] [via_bounds $wire $m2]]
        } elseif { [$via getBottomLayer] == $m5 || [$via getTopLayer] == $m5 } {
          lappend m5_pads [via_bounds $wire $m5]
          if { [$via getBottomLayer] == $m5 } {
            lappend m5_bars [list [via_bounds $wire $m5] [via_bounds $wire $v5]]
          }
        }
      } elseif { [$wire getTechLayer] == $m5 && [$wire getWireShapeType] == "DRCFILL" } {
        lappend m5_pads [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # Widen the M5 pads of an even number of minimum widths by half a width on each side. A via's
  # pad and the builder's fill around it share a column and a centre, and get one shape
  set wide_pads [dict create]
  foreach pad $m5_pads {
    lassign $pad lx ly ux uy
    if { $ux - $lx <= $uy - $ly || ($ux - $lx) % (2 * $m5_width) != 0 } {
      continue
    }
    set key [list $lx $ux [expr {($ly + $uy) / 2}]]
    if { [dict exists $wide_pads $key] } {
      lassign [dict get $wide_pads $key] kept_ly kept_uy
      set ly [expr {min($ly, $kept_ly)}]
      set uy [expr {max($uy, $kept_uy)}]
    }
    dict set wide_pads $key [list $ly $uy]
  }
  set half [expr {$m5_width / 2}]
  dict for {key span} $wide_pads {
    lassign $key lx ux
    lassign $span ly uy
    odb::dbSBox_create $swire $m5 [expr {$lx - $half}] $ly [expr {$ux + $half}] $uy DRCFILL
    incr widened
  }

  # Lengthen each M5 bar of a V5 array, wider than the width rules' reach (481 nm), whose outer cuts
  # lack the enclosure, by one minimum width beyond them
  set long_bars [dict create]
  foreach bar $m5_bars {
    lassign $bar pad cuts
    lassign $pad lx ly ux uy
    lassign $cuts cut_lx cut_ly cut_ux cut_uy
    if { $ux - $lx <= 481 * $dbu / 1000 || ($cut_lx - $lx >= $enclosure && $ux - $cut_ux >= $enclosure) } {
      continue
    }
    set key [list [expr {min($lx, $cut_lx - $m5_width)}] [expr {max($ux, $cut_ux + $m5_width)}] $ly $uy]
    dict set long_bars $key 1
  }
  foreach key [dict keys $long_bars] {
    lassign $key lx ux ly uy
    odb::dbSBox_create $swire $m5 $lx $ly $ux $uy DRCFILL
    incr lengthened
  }

  # Lengthen the M2 bar of each V1 row to an end cap beyond its outer cuts
  foreach row $v1_rows {
    lassign $row cuts bar
    lassign $cuts cut_lx cut_ly cut_ux cut_uy
    lassign $bar bar_lx bar_ly bar_ux bar_uy
    odb::dbSBox_create $swire $m2 [expr {$cut_lx - $end_cap}] $bar_ly [expr {$cut_ux + $end_cap}] $bar_uy DRCFILL
    incr capped
  }
}
puts "Power grid: $widened M5 pads widened to an odd number of minimum widths, $capped V1 rows given\
  [expr {double($end_cap) / $dbu * 1000}] nm M2 end caps, $lengthened M5 bars lengthened beyond their outer cuts"
