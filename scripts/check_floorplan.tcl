# Floorplan and scan check

# Targets of the specification and the plan
set utilization_low 51.8
set utilization_high 52.0
set target_aspect 1.3
set aspect_tolerance 0.01
set chain_count 8
set macro_orientations {R0 MY}
set target_channel 16.64
set channel_tolerance 2.0
set flush_tolerance 0.05
set lowest_layer M2
set highest_layer M7
set strap_share_limit 25.0
set pin_sides [list \
  west $::env(WEST_PIN_PREFIXES) \
  east $::env(EAST_PIN_PREFIXES) \
  south $::env(SOUTH_PIN_PREFIXES)]

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass { message } {
  puts "pass: $message"
}

# Read the views and the placed design
foreach name {LEF_FILES FLOORPLAN_DEF PLACED_DEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LEF_FILES) $::env(FLOORPLAN_DEF) $::env(PLACED_DEF)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# Apply a bad input to the design in memory, for the check's own test
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne "" } {
  source $::env(CHECK_CASE)
  puts "Checking with the case [file tail $::env(CHECK_CASE)] applied"
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}
puts "Checking [file tail $::env(PLACED_DEF)] against [file tail $::env(FLOORPLAN_DEF)]"

# Utilization at the floorplan: cells, taps and macros of the floorplan over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set components 0
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
while { [gets $file line] >= 0 } {
  if { [string match "COMPONENTS *" $line] } {
    set in_components 1
  } elseif { [string match "END COMPONENTS*" $line] } {
    break
  } elseif { $in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      puts "FAIL: the floorplan holds $master_name, which no LEF defines"
      exit 1
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
  }
}
close $file
if { $components == 0 } {
  puts "FAIL: no components in $::env(FLOORPLAN_DEF)"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "  utilization at the floorplan %.2f%% without spares (%d instances, core %.2f x %.2f um)" \
  $utilization $components [um [$core dx]] [um [$core dy]]]

# Add the spare cells, which the flow places after the floorplan, from the placed design
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_count
  }
}
set start [expr {100.0 * ($cell_area + $spare_area) / $core_area}]
set text [format "utilization at the floorplan %.2f%% with %d spare cells of %.2f um2" $start $spare_count $spare_area]
if { $start >= $utilization_low && $start <= $utilization_high } {
  pass "$text, within ${utilization_low}% to ${utilization_high}%"
} else {
  fail "$text, outside ${utilization_low}% to ${utilization_high}%"
}

# A held outline: the core must be exactly its rows and sites
if { [info exists ::env(FLOORPLAN_CORE_ROWS)] && $::env(FLOORPLAN_CORE_ROWS) ne "" } {
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set rows [expr {round(double([$core dy]) / [$site getHeight])}]
  set sites [expr {round(double([$core dx]) / [$site getWidth])}]
  if { $rows != $::env(FLOORPLAN_CORE_ROWS) || $sites != $::env(FLOORPLAN_CORE_SITES) } {
    fail "the core holds $rows rows of $sites sites, not the held outline's $::env(FLOORPLAN_CORE_ROWS) of $::env(FLOORPLAN_CORE_SITES)"
  } else {
    pass "the core holds the held outline's $rows rows of $sites sites"
  }
}

# Die outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set text [format "die %.2f x %.2f um, %.3f times as wide as tall" [um [$die dx]] [um [$die dy]] $aspect]
if { abs($aspect - $target_aspect) <= $aspect_tolerance } { pass $text } else { fail "$text, not $target_aspect" }

# Macros: orientation, halo, flush with the north or south core edge
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no macros"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch $macro_orientations [$inst getOrient]] < 0 } {
    fail "$name is in [$inst getOrient], not one of $macro_orientations"
  }
  if { ![$inst isFixed] } {
    fail "$name is not fixed"
  }
  if { [$inst getHalo] == "NULL" } {
    fail "$name has no halo"
  }
  set to_south [um [expr {[$box yMin] - [$core yMin]}]]
  set to_north [um [expr {[$core yMax] - [$box yMax]}]]
  if { !(($to_south >= 0 && $to_south <= $flush_tolerance) || ($to_north >= 0 && $to_north <= $flush_tolerance)) } {
    fail [format "%s stands %.3f um from the south and %.3f um from the north core edge" $name $to_south $to_north]
  }
}
puts "  checked [llength $macros] macros for orientation, halo and the core edges"

# Pin edges face a shared channel: each MY macro has an R0 macro east of it at the channel width
foreach inst $macros {
  if { [$inst getOrient] != "MY" } {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getOrient] == "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] } {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if { $partner == "" || $gap < $partner_gap } {
        set partner $other
        set partner_gap $gap
      }
    }
  }
  if { $partner == "" } {
    fail "[$inst getName] has no R0 macro facing its pin edge"
  } elseif { abs($partner_gap - $target_channel) > $channel_tolerance } {
    fail [format "%s and %s share a channel of %.2f um" [$inst getName] [$partner getName] $partner_gap]
  } else {
    puts [format "  channel of %.2f um between %s and %s" $partner_gap [$inst getName] [$partner getName]]
  }
}

# Keep-outs: no row and no standard cell inside a macro's halo
foreach inst $macros {
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - [$halo xMin]}]
  set ly [expr {[$box yMin] - [$halo yMin]}]
  set ux [expr {[$box xMax] + [$halo xMax]}]
  set uy [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly } {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}
puts "  checked the macro halos for rows"

# Pins by prefix on their edges, the south ones between the scoreboard and pending macros
set south_low [$core xMin]
set south_high [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box yMin] != [$core yMin] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master == $::env(SCOREBOARD_MACRO) && [$box xMax] > $south_low } {
    set south_low [$box xMax]
  }
  if { $master == $::env(PENDING_MACRO) && [$box xMin] < $south_high } {
    set south_high [$box xMin]
  }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge prefixes} $pin_sides {
    foreach prefix $prefixes {
      if { [string match "$prefix*" $name] } {
        set side $edge
      }
    }
  }
  if { $side == "" } {
    fail "port $name has no side"
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_low && [$box xMax] <= $south_high}] }
  }
  if { !$ok } {
    fail "port $name is not on the $side edge where it belongs"
  }
  if { [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $highest_layer] getRoutingLevel] } {
    fail "port $name is on $layer"
  }
  incr pin_count
}
puts "  checked $pin_count ports for their edges"

# Routing layers of the flow, and nothing of the grid above the highest
if { $::env(MIN_ROUTING_LAYER) != $lowest_layer || $::env(MAX_ROUTING_LAYER) != $highest_layer } {
  fail "the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not $lowest_layer to $highest_layer"
} else {
  pass "the flow routes signals on $lowest_layer to $highest_layer"
}
set top_level [[$tech findLayer $highest_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if { [$layer getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
if { $above > 0 } { fail "$above shapes of the grid above $highest_layer" } else { pass "no grid shape above $highest_layer" }

# Supply straps on the highest layer take at most their share of its tracks
set layer [$tech findLayer $highest_layer]
set grid [$block findTrackGrid $layer]
if { $grid == "NULL" } {
  puts "FAIL: no $highest_layer tracks"
  exit 1
}
set half_wire [expr {[$layer getWidth] / 2}]
set blocked_spans [list]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer && [$wire getDY] > [$wire getDX] } {
        set keepout [expr {[$layer getSpacing [$wire getDX] [$wire getDY]] + $half_wire}]
        lappend blocked_spans [list [expr {[$wire xMin] - $keepout}] [expr {[$wire xMax] + $keepout}]]
      }
    }
  }
}
set tracks 0
set blocked 0
foreach x [$grid getGridX] {
  if { $x < [$core xMin] || $x > [$core xMax] } {
    continue
  }
  incr tracks
  foreach span $blocked_spans {
    if { $x > [lindex $span 0] && $x < [lindex $span 1] } {
      incr blocked
      break
    }
  }
}
set share [expr {$tracks == 0 ? 100.0 : 100.0 * $blocked / $tracks}]
set text [format "supply straps take %d of %d %s tracks (%.1f%%)" $blocked $tracks $highest_layer $share]
if { $share <= $strap_share_limit && $blocked > 0 } { pass $text } else { fail "$text, limit ${strap_share_limit}% and more than none" }

# Scan chains from scan_in[i] to scan_out[i], through buffers and inverters, covering every flop
# Spare flops hold a constant and stay out of the chains, so they are exempt by name
set flops [dict create]
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [string match "spare_*" [$inst getName]] } {
    if { [$inst findITerm CLK] != "NULL" } {
      incr spares
    }
    continue
  }
  if { [$inst findITerm SI] != "NULL" } {
    dict set flops [$inst getName] 0
  } elseif { [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" } {
    fail "[$inst getName] ([$master getName]) is a flop without scan"
  }
}

# Return the sinks of a net, looking through buffers and inverters: scan inputs and ports
proc chain_sinks { net } {
  set sinks [list]
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend sinks [list flop $inst]
        continue
      }
      set outputs [list]
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] } {
          lappend outputs $other
        }
      }
      set inputs 0
      foreach other [$inst getITerms] {
        if { [$other isInputSignal] } {
          incr inputs
        }
      }
      if { $inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] != "NULL" } {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return $sinks
}

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if { $in_port == "NULL" || [$in_port getNet] == "NULL" } {
    fail "chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set end ""
  while { 1 } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      fail "chain $chain forks or breaks after $length flops ([llength $sinks] scan sinks on [$net getName])"
      break
    }
    lassign [lindex $sinks 0] kind object
    if { $kind == "port" } {
      set end $object
      break
    }
    set name [$object getName]
    if { [string match "spare_*" $name] } {
      fail "chain $chain takes the spare flop $name after $length flops"
      break
    }
    if { ![dict exists $flops $name] || [dict get $flops $name] } {
      fail "chain $chain reaches $name twice or a cell that is no scan flop"
      break
    }
    dict set flops $name 1
    incr length
    set output [$object findITerm QN]
    if { $output == "NULL" } {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      fail "chain $chain ends at $name, which drives nothing"
      break
    }
  }
  if { $end == "scan_out\[$chain\]" } {
    puts "  chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    incr chained $length
  } elseif { $end != "" } {
    fail "chain $chain ends at $end"
  }
}
if { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  fail "more than $chain_count scan inputs"
}
set left [llength [lsearch -all [dict values $flops] 0]]
if { $left > 0 } {
  fail "$left of [dict size $flops] scan flops are in no chain"
} elseif { $chained != [dict size $flops] || $chained == 0 } {
  fail "the complete chains hold $chained of [dict size $flops] scan flops"
} else {
  pass "$chain_count chains cover all $chained scan flops ($spares spare flops exempt)"
}

if { $failures > 0 } {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
