# Via stacks under the M6 straps

# The grid builder will not stack a via from a rail to M7 through an M6 strap of the same net, so
# the rail under each M6 strap gets a stack to that strap wherever an M7 strap of its net crosses it.
# The stacks copy those that the builder made on the other rails.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m6_width [expr {round($::env(PDN_M6_STRAP_WIDTH) * [$block getDbUnitsPerMicron])}]

# Return the supply wires of a net on a layer, as lists of box and bounds
proc supply_wires { net layer } {
  set wires [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer } {
        lappend wires [list $wire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $wires
}

# Return the vias below M6 that hold a point, and the fill patches that the builder laid with
# them to keep each layer's metal a plain rectangle, relative to the point
proc stack_at { net x y top_level } {
  set found [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire xMin] > $x || [$wire xMax] < $x || [$wire yMin] > $y || [$wire yMax] < $y } {
        continue
      }
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" || [[$via getTopLayer] getRoutingLevel] > $top_level } {
          continue
        }
        set origin [$wire getViaXY]
        lappend found [list via $via [expr {[lindex $origin 0] - $x}] [expr {[lindex $origin 1] - $y}]]
      } elseif { [$wire getWireShapeType] == "DRCFILL" && [[$wire getTechLayer] getRoutingLevel] < $top_level } {
        lappend found [list fill [$wire getTechLayer] [expr {[$wire xMin] - $x}] [expr {[$wire yMin] - $y}] \
          [expr {[$wire xMax] - $x}] [expr {[$wire yMax] - $y}]]
      }
    }
  }
  return $found
}

# Tell whether a shape lies over a macro, where the macro grid's own stacks stand
set ::macro_boxes [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::macro_boxes [$inst getBBox]
  }
}
proc over_macro { wire } {
  foreach box $::macro_boxes {
    if { [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

set added 0
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  set rails [supply_wires $net $m1]
  set straps [list]
  foreach strap [supply_wires $net $m6] {
    lassign $strap wire lx ly ux uy
    if { $uy - $ly == $m6_width } {
      lappend straps $strap
    }
  }
  set columns [list]
  foreach column [supply_wires $net $m7] {
    lassign $column wire lx ly ux uy
    if { $uy - $ly > $ux - $lx } {
      lappend columns $column
    }
  }

  # Take the stack of a rail that no M6 strap covers as the pattern
  set strap_rows [dict create]
  foreach strap $straps {
    dict set strap_rows [expr {([lindex $strap 2] + [lindex $strap 4]) / 2}] 1
  }
  set pattern [list]
  foreach rail $rails {
    lassign $rail wire lx ly ux uy
    set y [expr {($ly + $uy) / 2}]
    if { [dict exists $strap_rows $y] } {
      continue
    }
    foreach column $columns {
      set x [expr {([lindex $column 1] + [lindex $column 3]) / 2}]
      if { $x > $lx && $x < $ux } {
        set pattern [stack_at $net $x $y [$m6 getRoutingLevel]]
        if { [llength $pattern] > 0 } {
          break
        }
      }
    }
    if { [llength $pattern] > 0 } {
      break
    }
  }
  if { [llength $pattern] == 0 } {
    utl::error FLW 941 "No via stack from M1 to M7 on [$net getName] to copy."
  }
  set pattern_names [list]
  foreach entry $pattern {
    if { [lindex $entry 0] == "via" } {
      lappend pattern_names [[lindex $entry 1] getName]
    } else {
      lappend pattern_names "[[lindex $entry 1] getName] fill"
    }
  }

  # Remove the single cuts that joined each rail to its strap for the builder's check; their
  # small pads break the rule that metal be rectangles
  set single_cuts [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if { ![dict exists $strap_rows $y] || [over_macro $wire] } {
        continue
      }
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        if { [[$via getTopLayer] getRoutingLevel] <= [$m6 getRoutingLevel] } {
          lappend single_cuts $wire
        }
      } elseif { [$wire getWireShapeType] == "DRCFILL" && [[$wire getTechLayer] getRoutingLevel] < [$m6 getRoutingLevel] } {
        lappend single_cuts $wire
      }
    }
  }
  foreach wire $single_cuts {
    odb::dbSBox_destroy $wire
  }

  # Add the stack where an M7 strap crosses an M6 strap that lies over a rail
  set swire [lindex [$net getSWires] 0]
  set net_added 0
  foreach strap $straps {
    lassign $strap strap_wire strap_lx strap_ly strap_ux strap_uy
    set y [expr {($strap_ly + $strap_uy) / 2}]
    foreach rail $rails {
      lassign $rail rail_wire rail_lx rail_ly rail_ux rail_uy
      if { ($rail_ly + $rail_uy) / 2 != $y } {
        continue
      }
      foreach column $columns {
        set x [expr {([lindex $column 1] + [lindex $column 3]) / 2}]
        if { $x < $strap_lx || $x > $strap_ux || [lindex $column 1] < $rail_lx || [lindex $column 3] > $rail_ux } {
          continue
        }
        foreach entry $pattern {
          if { [lindex $entry 0] == "via" } {
            lassign $entry kind via dx dy
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
          } else {
            lassign $entry kind layer lx ly ux uy
            odb::dbSBox_create $swire $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] DRCFILL
          }
        }
        incr net_added
      }
    }
  }
  # Give a rail that the builder left without any stack one to M7 at the first strap of its net
  # that crosses it, to M6 where a strap of its net lies over it. The builder leaves one out where
  # the rows' M6 straps reach into a macro row but stop at the macro halos, and such a rail would be
  # cut off from the grid
  set full_pattern [list]
  set stacked [dict create]
  foreach swire_any [$net getSWires] {
    foreach wire [$swire_any getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via != "NULL" && [[$via getBottomLayer] getName] == "M1" } {
          lassign [$wire getViaXY] via_x via_y
          dict lappend stacked $via_y $via_x
        }
      }
    }
  }
  set lone 0
  foreach rail $rails {
    lassign $rail rail_wire rail_lx rail_ly rail_ux rail_uy
    set y [expr {($rail_ly + $rail_uy) / 2}]
    set has_stack 0
    if { [dict exists $stacked $y] } {
      foreach via_x [dict get $stacked $y] {
        if { $via_x >= $rail_lx && $via_x <= $rail_ux } {
          set has_stack 1
          break
        }
      }
    }
    if { $has_stack } {
      continue
    }
    foreach column [lsort -integer -index 1 $columns] {
      set x [expr {([lindex $column 1] + [lindex $column 3]) / 2}]
      if { [lindex $column 1] < $rail_lx || [lindex $column 3] > $rail_ux } {
        continue
      }
      if { [llength $full_pattern] == 0 } {
        foreach pattern_rail $rails {
          lassign $pattern_rail pattern_wire pattern_lx pattern_ly pattern_ux pattern_uy
          set pattern_y [expr {($pattern_ly + $pattern_uy) / 2}]
          if { [dict exists $strap_rows $pattern_y] || ![dict exists $stacked $pattern_y] } {
            continue
          }
          set pattern_x [lindex [dict get $stacked $pattern_y] 0]
          set full_pattern [stack_at $net $pattern_x $pattern_y [$m7 getRoutingLevel]]
          if { [llength $full_pattern] > 0 } {
            break
          }
        }
      }
      set under_strap 0
      foreach strap $straps {
        lassign $strap strap_wire strap_lx strap_ly strap_ux strap_uy
        if { ($strap_ly + $strap_uy) / 2 == $y && $x >= $strap_lx && $x <= $strap_ux } {
          set under_strap 1
        }
      }
      foreach entry [expr {$under_strap ? $pattern : $full_pattern}] {
        if { [lindex $entry 0] == "via" } {
          lassign $entry kind via dx dy
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $entry kind layer lx ly ux uy
          odb::dbSBox_create $swire $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] DRCFILL
        }
      }
      incr lone
      puts [format "Power grid: a stack to M7 for the lone %s rail at %.3f um, at x %.3f um" [$net getName] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}] [expr {double($x) / [$block getDbUnitsPerMicron]}]]
      break
    }
  }

  puts "Power grid: [llength $single_cuts] single cuts removed and $net_added via stacks added from the rails under\
    the M6 straps of [$net getName] ([join $pattern_names { }]), $lone stacks for rails that had none"
  incr added $net_added
}
