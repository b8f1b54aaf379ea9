# Abstract check

foreach name {LEF_FILES ABSTRACT_LEF DEF_FILE NETLIST WORK_DIR WEST_PIN_PREFIXES EAST_PIN_PREFIXES SOUTH_PIN_PREFIXES
    PIN_LAYERS_EAST_WEST PIN_LAYERS_SOUTH SUPPLY_LAYER TOP_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Abstract: FAIL, $name is not given"
    exit 1
  }
}
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "Abstract: FAIL, $message"
}

# Read the outline from the final DEF
set die {}
set units 1000
set channel [open $::env(DEF_FILE) r]
while { [gets $channel line] >= 0 } {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $channel
if { $die == {} } {
  puts "Abstract: FAIL, no DIEAREA in $::env(DEF_FILE)"
  exit 1
}
set die_width [expr { ([lindex $die 2] - [lindex $die 0]) / double($units) }]
set die_height [expr { ([lindex $die 3] - [lindex $die 1]) / double($units) }]

# List the signal ports of the netlist's top module
set ports {}
set top ""
set channel [open $::env(NETLIST) r]
while { [gets $channel line] >= 0 } {
  if { $top == "" } {
    regexp {^\s*module\s+(\w+)} $line -> top
    continue
  }
  if { [regexp {^\s*(wire|endmodule|assign)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line] } {
    break
  }
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name] } {
    if { $high == "" } {
      lappend ports $name
    } else {
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $channel
puts "Abstract: $top has [llength $ports] signal ports in [file tail $::env(NETLIST)]"

# Read the technology, the cells and the abstract into an empty database
if { [catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $::env(ABSTRACT_LEF)
} message] } {
  puts "Abstract: FAIL, reading the LEF files: $message"
  exit 1
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if { $master == "NULL" } {
  puts "Abstract: FAIL, [file tail $::env(ABSTRACT_LEF)] has no macro $top"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# Compare the outline with the floorplan's
puts [format "Abstract: outline %.3f x %.3f um, floorplan %.3f x %.3f um" $width $height $die_width $die_height]
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  fail "the outline differs from the floorplan's die"
}

# Find a signal pin's edge from its shapes
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
proc pin_edge {mterm} {
  global master
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box xMin] <= 0 } { lappend edges west }
      if { [$box xMax] >= [$master getWidth] } { lappend edges east }
      if { [$box yMin] <= 0 } { lappend edges south }
      if { [$box yMax] >= [$master getHeight] } { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}
proc pin_layers {mterm} {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Check each signal pin against its interface's edge and layers
set rules {}
foreach prefix $::env(WEST_PIN_PREFIXES) { lappend rules $prefix west $::env(PIN_LAYERS_EAST_WEST) }
foreach prefix $::env(EAST_PIN_PREFIXES) { lappend rules $prefix east $::env(PIN_LAYERS_EAST_WEST) }
foreach prefix $::env(SOUTH_PIN_PREFIXES) { lappend rules $prefix south $::env(PIN_LAYERS_SOUTH) }
set found {}
set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  lappend found $name
  set edge_wanted ""
  foreach {prefix edge layers} $rules {
    if { [string match $prefix* $name] } {
      set edge_wanted $edge
      set layers_wanted $layers
      break
    }
  }
  if { $edge_wanted == "" } {
    fail "$name matches no pin rule"
    continue
  }
  set edges [pin_edge $mterm]
  set layers [pin_layers $mterm]
  if { $edges != [list $edge_wanted] } {
    fail "$name is on the [join $edges { and }] edge, not the $edge_wanted edge"
  }
  foreach layer $layers {
    if { $layer ni $layers_wanted } {
      fail "$name is on $layer, and $edge_wanted pins must be on [join $layers_wanted { or }]"
    }
  }
  dict incr counts "$edge_wanted [join $layers /]"
}
dict for {key count} $counts {
  puts "Abstract: $count signal pins on the [lindex $key 0] edge on [lindex $key 1]"
}
foreach port $ports {
  if { $port ni $found } {
    fail "port $port has no pin"
  }
}
foreach name $found {
  if { $name ni $ports } {
    fail "pin $name is no port of the netlist"
  }
}

# Check the supply pins
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if { $mterm == "NULL" } {
    fail "no $net pin"
    continue
  }
  if { [$mterm getSigType] != $type } {
    fail "$net is [$mterm getSigType], not $type"
  }
  set layers [pin_layers $mterm]
  if { $layers != [list $::env(SUPPLY_LAYER)] } {
    fail "$net is on [join $layers { and }], not on $::env(SUPPLY_LAYER) alone"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
  puts "Abstract: $net has $shapes shapes on [join $layers { }]"
}

# Check that obstructions cover M1 to the top layer and nothing above
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set level [$layer getRoutingLevel]
  if { [$layer getType] == "CUT" } {
    set below [$layer getLowerLayer]
    set level [expr { $below == "NULL" ? 0 : [$below getRoutingLevel] + 1 }]
    if { $level > $top_level } {
      fail "obstruction on the cut layer [$layer getName] above $::env(TOP_LAYER)"
    }
    continue
  }
  if { $level > $top_level } {
    fail "obstruction on [$layer getName], above $::env(TOP_LAYER)"
  }
  if { $level > 0 } {
    set area [expr { ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) }]
    dict set covered [$layer getName] [expr { [dict exists $covered [$layer getName]] ? [dict get $covered [$layer getName]] + $area : $area }]
  }
}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { [$layer getType] != "ROUTING" || $level < 1 || $level > $top_level } {
    continue
  }
  set name [$layer getName]
  if { ![dict exists $covered $name] } {
    fail "no obstruction on $name"
  } else {
    set share [expr { [dict get $covered $name] / ([$master getWidth] * double([$master getHeight])) }]
    puts [format "Abstract: obstruction on %s over %.0f%% of the outline" $name [expr { 100 * $share }]]
  }
}

# Place the block in an empty die and check the instance
set margin 10.0
set wrapper [file join $::env(WORK_DIR) ${top}_placed.v]
set channel [open $wrapper w]
puts $channel "module ${top}_placed ();\n  $top u_block ();\nendmodule"
close $channel
if { [catch {
  read_verilog $wrapper
  link_design ${top}_placed
  set die_box [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
  set core_box [list $margin $margin [expr { $width + $margin }] [expr { $height + $margin }]]
  initialize_floorplan -die_area $die_box -core_area $core_box
  place_inst -name u_block -location [list $margin $margin] -status FIXED
} message] } {
  fail "placing the abstract in an empty die: $message"
} else {
  set inst [[ord::get_db_block] findInst u_block]
  set box [$inst getBBox]
  puts [format "Abstract: placed u_block at (%.3f %.3f) to (%.3f %.3f) in a die of %.3f x %.3f um" \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
    [lindex $die_box 2] [lindex $die_box 3]]
  if { [llength [$inst getITerms]] != [llength [$master getMTerms]] } {
    fail "the placed instance has [llength [$inst getITerms]] pins, the abstract [llength [$master getMTerms]]"
  }
}

if { $failures } {
  puts "Abstract: FAIL, $failures faults in [file tail $::env(ABSTRACT_LEF)]"
  exit 1
}
puts "Abstract: pass, [file tail $::env(ABSTRACT_LEF)]"
