# Spare-cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]

# Find the cells of a cluster and the output of its tie cell
set masters [list]
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 931 "No spare cell $name."
  }
  lappend masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if { $tie_master == "NULL" } {
  utl::error FLW 932 "No tie cell $::env(SPARE_TIE_CELL)."
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getIoType] == "OUTPUT" } {
    set tie_output [$mterm getName]
  }
}
set cluster_width [$tie_master getWidth]
foreach master $masters {
  incr cluster_width [$master getWidth]
}

# Collect the macros with their halos
set keepouts [list]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if { $halo != "NULL" } {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins west south east north
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}

# Place one cluster at the centre of each square, in a single row of abutting cells
set clusters 0
set skipped 0
set cells 0
for {set column 0} {[$core xMin] + $column * $pitch + $pitch / 2 < [$core xMax]} {incr column} {
  for {set square 0} {[$core yMin] + $square * $pitch + $pitch / 2 < [$core yMax]} {incr square} {
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $square * $pitch + $pitch / 2}]

    # Find a row that holds the whole cluster at the centre
    set target ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { $centre_y < [$row_box yMin] || $centre_y >= [$row_box yMax] } {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + ($centre_x - $cluster_width / 2 - [$row_box xMin]) / $site_width * $site_width}]
      if { $x >= [$row_box xMin] && $x + $cluster_width <= [$row_box xMax] } {
        set target $row
        break
      }
    }
    if { $target == "" } {
      incr skipped
      continue
    }
    # Skip the square where the cluster would touch a macro or its halo
    set y [[$target getBBox] yMin]
    set top [expr {$y + [$tie_master getHeight]}]
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if { $x < $x2 && $x + $cluster_width > $x1 && $y < $y2 && $top > $y1 } {
        set blocked 1
      }
    }
    if { $blocked } {
      incr skipped
      continue
    }

    # Tie every input of the cluster, clock and scan pins included, to its own tie cell
    set prefix spare_${column}_${square}
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm $tie_output] connect $tie_net
    set cluster [list $tie]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend cluster $inst
      incr index
    }

    # Keep repair off the gates and the tie net. The flop is left free, and its clock is tied
    # low, so the tree builder never takes it as a sink
    $tie_net setDoNotTouch 1
    foreach inst $cluster {
      $inst setOrient [$target getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { ![[$inst getMaster] isSequential] } {
        $inst setDoNotTouch 1
      }
      incr x [[$inst getMaster] getWidth]
    }
    incr clusters
    incr cells [llength $cluster]
  }
}

# Join the supply pins of the spares
global_connect

set area [expr {$clusters * [ord::dbu_to_microns $cluster_width] * [ord::dbu_to_microns [$tie_master getHeight]]}]
puts [format "Spare cells: %d clusters of %d cells, %d cells and %.2f um2 in all, %d squares skipped" \
  $clusters [expr {[llength $masters] + 1}] $cells $area $skipped]
