# Macro edges

# Remove the stacks from an M7 strap to a macro's M4 supply pins within a short distance of the
# macro's pin edge. Their M5 and M6 pads narrow the only horizontal layer over the macro just
# where routes come down into the channel, and crowd the signal pins. The stacks near the other
# side edge stay, since no pin is reached from there. A net keeps every stack column of a macro
# where it has no other
set block [ord::get_db_block]
set keepout [expr {round($::env(MACRO_EDGE_STACK_KEEPOUT) * [$block getDbUnitsPerMicron])}]

set removed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]

  # Find the pin edge from the signal pins of the placed macro
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  if { $pins == 0 } {
    continue
  }
  set pins_west [expr {$pin_x / $pins - [$box xMin] < [$box xMax] - $pin_x / $pins}]

  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }

    # Group the shapes inside the macro outline by the column they stand in
    set columns [dict create]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax] } {
          continue
        }
        dict lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2}] $wire
      }
    }

    # Remove the columns near the pin edge, as long as one column stays
    set edge_columns [list]
    foreach x [dict keys $columns] {
      if { ($pins_west && $x - [$box xMin] < $keepout) || (!$pins_west && [$box xMax] - $x < $keepout) } {
        lappend edge_columns $x
      }
    }
    if { [llength $edge_columns] == [dict size $columns] } {
      continue
    }
    foreach x $edge_columns {
      foreach wire [dict get $columns $x] {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "Power grid: $removed macro via shapes removed within $::env(MACRO_EDGE_STACK_KEEPOUT) um of the macro pin edges"

# Lengthen each M6 macro strap on both sides over the M7 straps of its net outside the macro,
# within PDN_MACRO_STRAP_REACH, and join it to each by the via that the grid builder used between
# the two over the macro. The macro grid ends its straps at the macro outline and the rows' M6
# straps stop at the halo, so without this a macro draws current only from the M7 straps that
# cross it. M6 shapes must merge into plain rectangles, so a rail stack whose M6 pad the extension
# would touch is taken off where its rail keeps another stack, and an extension that comes near
# any other M6 shape it does not cover is left out.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set strap_width [expr {round($::env(PDN_MACRO_M6_STRAP_WIDTH) * $dbu)}]
set reach [expr {round($::env(PDN_MACRO_STRAP_REACH) * $dbu)}]
set clearance [expr {[$m6 getSpacing $strap_width $reach] + [$m6 getWidth]}]

set macro_boxes [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Collect the M6 shapes (vias by their M6 box), the vertical M7 straps and the M6 to M7 vias of
# each supply net
set nets [list]
set m6_shapes [list]
set columns [dict create]
set m6_vias [dict create]
set rails [dict create]
set rail_stacks [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  lappend nets $net
  dict set columns $net {}
  dict set m6_vias $net {}
  dict set rails $net {}
  dict set rail_stacks $net {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set layer [[$wire getTechLayer] getName]
        if { $layer == "M1" } {
          dict lappend rails $net [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        } elseif { $layer == "M6" } {
          lappend m6_shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire $net]
        } elseif { $layer == "M7" && [$wire getDY] > [$wire getDX] } {
          dict lappend columns $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        continue
      }
      set via [$wire getBlockVia]
      if { $via == "NULL" } {
        continue
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        if { [[$box getTechLayer] getName] == "M6" } {
          lappend m6_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}] $wire $net]
        }
      }
      if { [[$via getBottomLayer] getName] == "M6" } {
        dict lappend m6_vias $net [list $x $y $via $wire]
      }
      if { [[$via getBottomLayer] getName] == "M1" } {
        dict lappend rail_stacks $net [list $x $y]
      }
    }
  }
}

# Tell whether a shape lies on a vertical M7 strap of its net, as the pads of a rail stack do
proc on_column { shape } {
  lassign $shape lx ly ux uy wire net
  foreach column [dict get $::strap_columns $net] {
    if { $lx >= [lindex $column 0] && $ux <= [lindex $column 2] } {
      return 1
    }
  }
  return 0
}
set ::strap_columns $columns
set ::supply_rails $rails
set ::supply_rail_stacks $rail_stacks

# Tell whether the rail under a stack keeps another stack, besides those already due to be taken
# off, so that the stack can be taken off. A stack's centre from its M6 pad can differ from its
# via's origin by a few database units, so centres match within a tolerance
set ::stack_tolerance [expr {round(0.05 * $dbu)}]
proc spare_stack { net centre { pending {} } } {
  lassign $centre x y
  foreach rail [dict get $::supply_rails $net] {
    lassign $rail low high rail_y
    if { abs($rail_y - $y) > $::stack_tolerance || $x < $low || $x > $high } {
      continue
    }
    foreach stack [dict get $::supply_rail_stacks $net] {
      lassign $stack stack_x stack_y
      if { abs($stack_y - $y) <= $::stack_tolerance && abs($stack_x - $x) > $::stack_tolerance && $stack_x >= $low && $stack_x <= $high \
        && [lsearch -exact $pending [list $net $stack]] < 0 } {
        return 1
      }
    }
  }
  return 0
}

# Find every via and fill shape of a net centred on a point, which make a whole rail stack. They
# are destroyed only at the end, so that no new shape takes the handle of a destroyed one
proc remove_stack { net centre } {
  set doomed [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { !([$wire isVia] || [$wire getWireShapeType] == "DRCFILL") } {
        continue
      }
      if { [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]] == $centre } {
        lappend doomed $wire
      }
    }
  }
  return $doomed
}

set added 0
set vias 0
set stack_tops 0
set left_out 0
set stacks_removed 0
set removed [dict create]
foreach net $nets {
  set swire [lindex [$net getSWires] 0]

  # Find the via that joins a macro strap to M7
  set strap_via "NULL"
  foreach entry [dict get $m6_vias $net] {
    foreach box [[lindex $entry 2] getBoxes] {
      if { [[$box getTechLayer] getName] == "M6" && [$box yMax] - [$box yMin] == $strap_width } {
        set strap_via [lindex $entry 2]
      }
    }
  }
  if { $strap_via == "NULL" } {
    utl::warn FLW 951 "No via from a macro M6 strap to M7 on [$net getName]."
    continue
  }

  # Lengthen each macro strap over the straps of its net beyond each side edge
  foreach strap $m6_shapes {
    lassign $strap lx ly ux uy wire strap_net
    if { $strap_net != $net || $uy - $ly != $strap_width || [$wire isVia] || [$wire getWireShapeType] != "STRIPE" } {
      continue
    }
    set macro {}
    foreach box $macro_boxes {
      lassign $box box_lx box_ly box_ux box_uy
      if { $lx >= $box_lx - $strap_width && $ux <= $box_ux + $strap_width && $ly >= $box_ly && $uy <= $box_uy } {
        set macro $box
      }
    }
    if { $macro == {} } {
      continue
    }
    lassign $macro box_lx box_ly box_ux box_uy
    foreach side {west east} {
      set targets [list]
      foreach column [dict get $columns $net] {
        lassign $column col_lx col_ly col_ux col_uy
        if { $col_ly > $ly || $col_uy < $uy } {
          continue
        }
        if { ($side == "west" && $col_ux < $box_lx && $lx - $col_lx <= $reach) \
          || ($side == "east" && $col_lx > $box_ux && $col_ux - $ux <= $reach) } {
          lappend targets $column
        }
      }
      if { [llength $targets] == 0 } {
        incr left_out
        continue
      }
      set targets [lsort -integer -index 0 $targets]

      # Sort the M6 shapes near the extension into those it covers, rail stacks and obstacles, and
      # give up the farthest strap while an obstacle stands in the way
      while { [llength $targets] > 0 } {
        if { $side == "west" } {
          set extension [list [lindex $targets 0 0] $ly $lx $uy]
        } else {
          set extension [list $ux $ly [lindex $targets end 2] $uy]
        }
        lassign $extension ext_lx ext_ly ext_ux ext_uy
        set stacks [list]
        set clash 0
        foreach shape $m6_shapes {
          lassign $shape o_lx o_ly o_ux o_uy o_wire o_net
          if { $o_lx >= $ext_ux + $clearance || $o_ux <= $ext_lx - $clearance || $o_ly >= $ext_uy + $clearance || $o_uy <= $ext_ly - $clearance } {
            continue
          }
          if { $o_wire == $wire || [dict exists $removed $o_wire] } {
            continue
          }
          set centre [list [expr {($o_lx + $o_ux) / 2}] [expr {($o_ly + $o_uy) / 2}]]
          if { $o_net == $net && $o_ly >= $ly && $o_uy <= $uy && ($o_ly == $ly && $o_uy == $uy || $o_lx >= $ext_lx && $o_ux <= $ext_ux) } {
            continue
          }
          if { [lsearch -exact $stacks [list $o_net $centre]] >= 0 } {
            continue
          }
          if { ([$o_wire isVia] || [$o_wire getWireShapeType] == "DRCFILL") && [on_column $shape] && [spare_stack $o_net $centre $stacks] } {
            if { [lsearch -exact $stacks [list $o_net $centre]] < 0 } {
              lappend stacks [list $o_net $centre]
            }
          } else {
            set clash 1
            break
          }
        }
        if { !$clash } {
          break
        }
        set targets [expr {$side == "west" ? [lrange $targets 1 end] : [lrange $targets 0 end-1]}]
      }
      if { [llength $targets] == 0 } {
        incr left_out
        continue
      }

      # Take off the rail stacks in the way, then draw the extension
      foreach stack $stacks {
        foreach doomed [remove_stack {*}$stack] {
          dict set removed $doomed 1
        }
        lassign $stack stack_net stack_centre
        set remaining [list]
        foreach entry [dict get $::supply_rail_stacks $stack_net] {
          if { $entry != $stack_centre } {
            lappend remaining $entry
          }
        }
        dict set ::supply_rail_stacks $stack_net $remaining
        incr stacks_removed
      }
      set extension_wire [odb::dbSBox_create $swire $m6 $ext_lx $ext_ly $ext_ux $ext_uy STRIPE]
      lappend m6_shapes [list $ext_lx $ext_ly $ext_ux $ext_uy $extension_wire $net]
      incr added

      # Add a via at each strap of the net that the extension crosses, unless a strap via of the
      # net already joins the two there, as where the extension runs onto the strap of another
      # macro. The top cut of a rail stack under the extension gives way to the strap via, and the
      # rest of the stack joins its rail to the extension
      set y [expr {($ly + $uy) / 2}]
      foreach target $targets {
        lassign $target col_lx col_ly col_ux col_uy
        set x [expr {($col_lx + $col_ux) / 2}]
        set joined 0
        set kept [list]
        foreach entry [dict get $m6_vias $net] {
          lassign $entry via_x via_y via via_wire
          if { abs($via_x - $x) < $col_ux - $col_lx && abs($via_y - $y) < $strap_width } {
            if { $via == $strap_via } {
              set joined 1
            } elseif { $via_wire != "" && $via_y > $ly && $via_y < $uy } {
              if { ![dict exists $removed $via_wire] } {
                dict set removed $via_wire 1
                incr stack_tops
              }
              continue
            }
          }
          lappend kept $entry
        }
        dict set m6_vias $net $kept
        if { $joined } {
          continue
        }
        set via_wire [odb::dbSBox_create $swire $strap_via $x $y STRIPE]
        dict lappend m6_vias $net [list $x $y $strap_via $via_wire]
        incr vias
        foreach box [$strap_via getBoxes] {
          if { [[$box getTechLayer] getName] == "M6" } {
            lappend m6_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
              [expr {$y + [$box yMax]}] $via_wire $net]
          }
        }
      }
    }
  }
}
foreach wire [dict keys $removed] {
  odb::dbSBox_destroy $wire
}
puts "Power grid: $added macro strap ends lengthened over the M7 straps beside the macros with $vias vias,\
  $left_out left out, $stacks_removed rail stacks taken off in their way and $stack_tops stack tops under them"
