# Macro via stacks near the macro edges

# Remove the stacks from an M7 strap to a macro's M4 supply pins within a short distance of the
# macro's side edges. Their M5 and M6 pads narrow the only horizontal layer over the macro just
# where routes come down into the channel, and crowd the signal pins on the pin edge. A net keeps
# every stack column of a macro where it has no other
set block [ord::get_db_block]
set keepout [expr {round($::env(MACRO_EDGE_STACK_KEEPOUT) * [$block getDbUnitsPerMicron])}]

set removed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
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

    # Remove the columns near the side edges, as long as one column stays
    set edge_columns [list]
    foreach x [dict keys $columns] {
      if { $x - [$box xMin] < $keepout || [$box xMax] - $x < $keepout } {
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
puts "Power grid: $removed macro via shapes removed within $::env(MACRO_EDGE_STACK_KEEPOUT) um of the macro edges"
