# Supply strap share and top layer check

set share_limit 25.0
set strap_layers {M6 M7}
set highest_layer M7

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Read the views and the layout
foreach name {LEF_FILES DEF_FILE} {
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
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
puts "Checking the supply straps of [file tail $::env(DEF_FILE)]"

# Count the tracks of each strap layer that a supply strap or its spacing takes
foreach layer_name $strap_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $layer == "NULL" || $grid == "NULL" } {
    fail "no $layer_name tracks"
    continue
  }
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set half_wire [expr {[$layer getWidth] / 2}]
  set spans [list]
  set straps 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer || [$wire getWireShapeType] != "STRIPE" } {
          continue
        }
        set width [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]
        set length [expr {$horizontal ? [$wire getDX] : [$wire getDY]}]
        if { $length <= $width } {
          continue
        }
        incr straps
        set keepout [expr {[$layer getSpacing $width $length] + $half_wire}]
        if { $horizontal } {
          lappend spans [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
        } else {
          lappend spans [list [expr {[$wire xMin] - $keepout}] [expr {[$wire xMax] + $keepout}]]
        }
      }
    }
  }
  if { $horizontal } {
    set positions [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set positions [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set spans [lsort -integer -index 0 $spans]
  set tracks 0
  set blocked 0
  foreach position $positions {
    if { $position < $low || $position > $high } {
      continue
    }
    incr tracks
    foreach span $spans {
      if { [lindex $span 0] >= $position } {
        break
      }
      if { $position < [lindex $span 1] } {
        incr blocked
        break
      }
    }
  }
  set share [expr {$tracks == 0 ? 100.0 : 100.0 * $blocked / $tracks}]
  set text [format "%s: %d straps take %d of %d tracks (%.1f%%)" $layer_name $straps $blocked $tracks $share]
  if { $straps == 0 } {
    fail "$text, no straps"
  } elseif { $share > $share_limit } {
    fail "$text, limit ${share_limit}%"
  } else {
    puts "pass: $text"
  }
}

# Find every layer and via that the pins and wires of the DEF name, and hold them to the highest
# layer; tracks and rules may name the layers above
set top_level [[$tech findLayer $highest_layer] getRoutingLevel]
set geometry_sections {PINS NETS SPECIALNETS BLOCKAGES FILLS}
set def_vias [dict create]
foreach via [$block getVias] {
  dict set def_vias [$via getName] [[$via getTopLayer] getRoutingLevel]
}
set above [dict create]
set section ""
set file [open $::env(DEF_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^(END )?([A-Z]+)\M} $line -> end name] } {
    set section [expr {$end == "" ? $name : ""}]
  }
  if { [lsearch $geometry_sections $section] < 0 } {
    continue
  }
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $line] {
    set layer [$tech findLayer $word]
    if { $layer != "NULL" } {
      set level [$layer getRoutingLevel]
      if { [$layer getType] == "CUT" } {
        set level [[$layer getUpperLayer] getRoutingLevel]
      }
    } elseif { [dict exists $def_vias $word] } {
      set level [dict get $def_vias $word]
    } elseif { [$tech findVia $word] != "NULL" } {
      set level [[[$tech findVia $word] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if { $level > $top_level } {
      dict incr above $word
    }
  }
}
close $file
if { [dict size $above] > 0 } {
  fail "geometry above $highest_layer: [dict keys $above]"
} else {
  puts "pass: no layer or via above $highest_layer in [file tail $::env(DEF_FILE)]"
}

if { $failures > 0 } {
  puts "Strap check: $failures failures"
  exit 1
}
puts "Strap check: all passed"
