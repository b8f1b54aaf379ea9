# Placement density caps in the channels of the macro rows
#
# In the rows that hold the macros, the logic between two macro columns is fed by the strap band
# of one net only, and the other net reaches it sideways over M6 (Power grid in the plan). Each
# such channel, and the strips between the outer macros and the core's edges, gets a blockage
# that caps the global placement's cell density there at PLACE_SPARSE_DENSITY percent, so that
# cells that need not sit beside a macro spread into the middle rows. The channels are found
# from the macros' places, a macro row being a set of macros whose boxes overlap in y.

if { [info exists ::env(PLACE_SPARSE_DENSITY)] && $::env(PLACE_SPARSE_DENSITY) ne "" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Gather the macro rows by overlap in y
  set rows {}
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box x1 y1 x2 y2
    set last [expr {[llength $rows] - 1}]
    if { $last >= 0 && $y1 < [lindex $rows $last 1] } {
      lset rows $last 0 [expr {min([lindex $rows $last 0], $y1)}]
      lset rows $last 1 [expr {max([lindex $rows $last 1], $y2)}]
      lset rows $last 2 [concat [lindex $rows $last 2] [list [list $x1 $x2]]]
    } else {
      lappend rows [list $y1 $y2 [list [list $x1 $x2]]]
    }
  }
  set count 0
  foreach row $rows {
    lassign $row y1 y2 spans
    set y1 [expr {max($y1, [$core yMin])}]
    set y2 [expr {min($y2, [$core yMax])}]
    set x [$core xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core xMax] [$core xMax]]]] {
      lassign $span sx1 sx2
      if { $sx1 > $x } {
        set region [list [expr {double($x) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($sx1) / $dbu}] [expr {double($y2) / $dbu}]]
        create_blockage -region $region -max_density $::env(PLACE_SPARSE_DENSITY)
        puts [format "Sparse placement: %.2f %.2f %.2f %.2f at most %s%%" {*}$region $::env(PLACE_SPARSE_DENSITY)]
        incr count
      }
      set x [expr {max($x, $sx2)}]
    }
  }
  puts "Sparse placement: $count channels in [llength $rows] macro rows"
}
