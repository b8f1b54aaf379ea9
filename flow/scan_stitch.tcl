# Scan chain stitching by location

set block [ord::get_db_block]
lassign $::env(SCAN_FLOP_PREFIXES) plain_prefix scan_prefix

# Collect the scan flops with their placed centres. Spare flops hold a constant with their clock
# tied off, so they are left out by name
set flops [list]
set spares 0
foreach inst [$block getInsts] {
  if { ![string match "$scan_prefix*" [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match "spare_*" [$inst getName]] } {
    incr spares
  } else {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "Scan stitch: [llength $flops] scan flops, $spares spare flops left out"

# Find the chain ports, one scan_in and one scan_out bit for each chain
set chain_count 0
while { [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 || [llength $flops] < $chain_count } {
  utl::error FLW 921 "Found $chain_count scan inputs for [llength $flops] scan flops."
}

# Find the buffer that drives each scan output
lassign $::env(SCAN_OUT_BUFFER) buffer_name buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_name]
if { $buffer_master == "NULL" } {
  utl::error FLW 923 "No buffer cell $buffer_name for the scan outputs."
}

# Return the net on a port, made if the port has none
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Split the die into vertical stripes of equal flop count, one for each chain; each chain runs up
# the west half of its stripe and down the east half, so that it starts and ends at the south edge
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # Connect scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
  set net [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # Replace whatever drove scan_out in the RTL
  set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set old_net [$out_bterm getNet]
  if { $old_net != "NULL" } {
    $out_bterm disconnect
    set iterms [$old_net getITerms]
    if { [llength [$old_net getBTerms]] == 0 && [llength $iterms] <= 1 } {
      foreach iterm $iterms {
        if { [string match "CORE_TIE*" [[[$iterm getInst] getMaster] getType]] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$old_net getITerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 922 "Net [$net getName] already drives a port; cannot end chain $chain on it."
  }

  # Drive scan_out through a buffer of its own beside the last flop, so that the port meets no logic
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
  $out_bterm connect $port_net
  puts "Scan stitch: chain $chain has [llength $order] flops"
}

# Join the supply pins of the new buffers
global_connect
