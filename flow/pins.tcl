# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Collect ports by prefix, in bus order
proc ports_with { block prefixes } {
  set names [list]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach prefix $prefixes {
      if { [string match "$prefix*" [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# List the track positions of a layer between two coordinates, free of supply shapes on that layer
proc free_tracks { block layer_name low high } {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
  set blocked [list]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] != $layer } {
          continue
        }
        if { [$layer getDirection] == "HORIZONTAL" } {
          lappend blocked [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
        } else {
          lappend blocked [list [expr {[$wire xMin] - $keepout}] [expr {[$wire xMax] + $keepout}]]
        }
      }
    }
  }
  set free [list]
  foreach position $positions {
    if { $position < $low || $position > $high } {
      continue
    }
    set ok 1
    foreach span $blocked {
      if { $position > [lindex $span 0] && $position < [lindex $span 1] } {
        set ok 0
        break
      }
    }
    if { $ok } {
      lappend free $position
    }
  }
  return $free
}

# Spread ports evenly over free tracks of the given layers, one layer after the other
proc spread_pins { block names layers side low high } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set layer_count [llength $layers]
  foreach layer $layers {
    set tracks($layer) [free_tracks $block $layer $low $high]
  }
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % $layer_count}]]
    set free $tracks($layer)
    set slot [expr {int(($i + 0.5) / $count * [llength $free])}]
    set position [expr {double([lindex $free $slot]) / $dbu}]
    switch $side {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
  puts "Pins: [llength $names] on the $side edge, [join $layers { and }]"
}

# Intake on the west edge and dispatch on the east edge, over the whole core height
set core [$block getCoreArea]
spread_pins $block [ports_with $block $::env(WEST_PIN_PREFIXES)] $::env(PIN_LAYERS_EAST_WEST) west [$core yMin] [$core yMax]
spread_pins $block [ports_with $block $::env(EAST_PIN_PREFIXES)] $::env(PIN_LAYERS_EAST_WEST) east [$core yMin] [$core yMax]

# Configuration, clock, reset and scan on the south edge, between the scoreboard and pending macros
set scoreboard_edge [$core xMin]
set pending_edge [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] || [$box yMin] > [$core yMin] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master == $::env(SCOREBOARD_MACRO) && [$box xMax] > $scoreboard_edge } {
    set scoreboard_edge [$box xMax]
  }
  if { $master == $::env(PENDING_MACRO) && [$box xMin] < $pending_edge } {
    set pending_edge [$box xMin]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
spread_pins $block [ports_with $block $::env(SOUTH_PIN_PREFIXES)] $::env(PIN_LAYERS_SOUTH) south \
  [expr {$scoreboard_edge + $halo}] [expr {$pending_edge - $halo}]
