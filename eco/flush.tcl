# Flush ECO on the routed layout of version 1.2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_0_flush_eco.rpt w]

# Print each step and keep it in the report
proc note { text } {
  global report
  puts "Flush ECO: $text"
  puts $report $text
  flush $report
}

# Find an instance by its name as synthesis wrote it, or fail
proc instance { name } {
  global block
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "Flush ECO: no instance $name"
  }
  return $inst
}

# Find a net of the start layout, or fail
proc start_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "Flush ECO: no net $name in the start layout"
  }
  return $net
}

# Add a cell at a place, with its pins on the nets given
set added {}
set touched {}
proc add_cell { name master_name location connections } {
  global block db added
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "Flush ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# Move one pin of a start cell to another net
proc move_pin { inst pin net } {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend touched $old
  }
  $iterm disconnect
  $iterm connect $net
}

# Name a new net after its driver, with a suffix, since a cell and a net must not share a name
proc new_net { name } {
  global block
  return [odb::dbNet_create $block ${name}_net]
}

proc location_of { inst } {
  return [$inst getLocation]
}

# Centre of a set of instances, for a cell that serves all of them
proc centre_of { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# Take the fill out, so that the new cells find room, and let the router record the edits
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets of the start layout that the edit joins
# Found by comparing every register's next state in the start netlist with that in the netlist
# synthesized from the patched RTL (random simulation, then the equivalence proof of sign-off)
set core_reset_n      [start_net _05261_] ;# u_reset.rst, inverted
set stall_in_reset    [start_net _27655_] ;# the merge stage holds its run, outside reset
set axi_hold_n        [start_net _05255_] ;# u_reset.axi_hold, inverted
set axi_phase_n       [start_net {u_clock_div/_01_}] ;# u_clock_div.axi_phase, inverted
set flush_data        [start_net _29588_] ;# axi_wdata[1], outside the AXI reset
set ctrl_strobe       [start_net _35272_] ;# a CTRL write with wstrb[0]
set idle_close_n      [start_net _23956_] ;# the idle time-out does not close
set status_index      [start_net _23989_] ;# axi_araddr[3:2] high and [11:10] low
set status_upper      [start_net _23992_] ;# one of axi_araddr[9:6] high
set read_addr_5       [start_net net1373] ;# axi_araddr[5], buffered
set read_addr_4       [start_net net1372] ;# axi_araddr[4], buffered
set status_other      [start_net _29369_] ;# AXI reset, or an address that is no register
set read_value_26     [start_net _29551_] ;# read data bit 26 from the counters
set read_quad_1_n     [start_net _01546_] ;# u_readback.read_quad lane 1 valid, inverted
set read_quad_0_n     [start_net _01548_] ;# u_readback.read_quad lane 0 valid, inverted
set route_quad_1_n    [start_net _01550_] ;# u_route.route_quad lane 1 valid, inverted
set route_quad_0_n    [start_net _01552_] ;# u_route.route_quad lane 0 valid, inverted
set merge_live_n      [start_net _05269_] ;# u_readback.merge_live, inverted
set intake_valid_n    [start_net _05275_] ;# u_intake.u_skid.out_valid, inverted

# Place the request flops beside the logic that they join
set axi_anchor [instance {u_axi.read_data[26]$_DFFE_PP_}]
set slot_anchor [instance {u_pipe.u_slot_table.idle_count[0]$_SDFFE_PP0P_}]

# Request flop on clk_axi, set by a CTRL write with bit 1 high
set request_d [new_net eco_flush_request_d]
set request_qn [new_net eco_flush_request_qn]
add_cell eco_flush_request_and AND2x2_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $flush_data B $ctrl_strobe Y $request_d]
set request_flop [add_cell {u_axi.flush_request$_SDFF_PP0_} SDFHx1_ASAP7_75t_R [location_of $axi_anchor] \
  [list D $request_d QN $request_qn]]

# Waiting flop on clk, taken once per request and held while the merge stage holds its run
set waiting_d [new_net eco_flush_waiting_d]
set waiting_qn [new_net eco_flush_waiting_qn]
set waiting [new_net eco_flush_waiting]
set request [new_net eco_flush_request]
set take_phase [new_net eco_flush_take_phase]
add_cell eco_flush_take_phase AND2x2_ASAP7_75t_R [location_of $slot_anchor] \
  [list A $axi_hold_n B $axi_phase_n Y $take_phase]
add_cell eco_flush_request_inv INVx1_ASAP7_75t_R [location_of $slot_anchor] \
  [list A $request_qn Y $request]
add_cell eco_flush_waiting_inv INVx1_ASAP7_75t_R [location_of $slot_anchor] \
  [list A $waiting_qn Y $waiting]
add_cell eco_flush_waiting_next AO32x1_ASAP7_75t_R [location_of $slot_anchor] \
  [list A1 $take_phase A2 $core_reset_n A3 $request B1 $waiting B2 $stall_in_reset Y $waiting_d]
set waiting_flop [add_cell {u_pipe.u_slot_table.flush_waiting$_SDFF_PP0_} SDFHx1_ASAP7_75t_R \
  [location_of $slot_anchor] [list D $waiting_d QN $waiting_qn]]

# OR the flush into the close of open slots
# Both tile slots' close terms take the idle close; the idle counter keeps the old net.
set close_open_n [new_net eco_close_open_n]
set tile_terms {}
foreach iterm [$idle_close_n getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "AND2x4_ASAP7_75t_SL" } {
    lappend tile_terms $inst
  }
}
if { [llength $tile_terms] != 2 } {
  error "Flush ECO: expected the two tile slots' close terms on the idle close, found [llength $tile_terms]"
}
add_cell eco_close_open AND2x2_ASAP7_75t_R [centre_of $tile_terms] \
  [list A $idle_close_n B $waiting_qn Y $close_open_n]
foreach inst $tile_terms {
  move_pin $inst B $close_open_n
}

# OR the flush into the close at allocation, at each slot's flags
# Synthesis spread the close at allocation over the slots' own gates, so no shared net carries it.
# In a cycle where the flush applies, every slot left open closes: its open flag loads 0 and its
# close flag loads 1. The idle close above covers the open slots, so each flag group's clock gate
# already opens for every slot that this changes.
# The flush applies where the merge stage passes. Each flag group takes that from the nearest net
# of the start layout that carries the stall (or its inverse) outside reset, since the stall comes
# late and one gate driving every slot missed setup by 0.55 ns
set stall_nets {net5544 net10222 net9374 net5557 net9370 net7044 net6622 net9379 net9373 net5572
  net10043 net5548 net5552 net5571 net9380 net10221 net9371 net8275}
set pass_nets {net10037 net9375 net10040 net7015 net10219 net10220 net5568 net9378 net7032 net9377
  net9376 net7014 net4652 net5550 net5566 net6623 net7045}
proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  error "Flush ECO: net [$net getName] has no driver"
}

proc midpoint { first second } {
  lassign $first x0 y0
  lassign $second x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

proc nearest_net { names location } {
  global block
  lassign $location x y
  set best ""
  set best_distance -1
  foreach name $names {
    set net [start_net $name]
    lassign [driver_location $net] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Drive the waiting flag to every flag group through one strong buffer
set waiting_to_groups [new_net eco_flush_waiting_groups]
add_cell eco_flush_waiting_buf BUFx12f_ASAP7_75t_R [location_of $slot_anchor] \
  [list A $waiting Y $waiting_to_groups]
set waiting_n_to_groups [new_net eco_flush_waiting_n_groups]
add_cell eco_flush_waiting_n_buf BUFx12f_ASAP7_75t_R [location_of $slot_anchor] \
  [list A $waiting_qn Y $waiting_n_to_groups]

set slot_cells 0
for { set group 0 } { $group < 16 } { incr group } {
  set flags {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lappend flags [instance "u_pipe.u_slot_table.g_flags\[$group\].open_word\[$bit\]\$_SDFF_PP0_"]
  }
  set centre [centre_of $flags]
  set group_apply [new_net eco_flush_apply_$group]
  set group_keep [new_net eco_flush_keep_$group]
  set stall_net [nearest_net $stall_nets $centre]
  set pass_net [nearest_net $pass_nets $centre]
  lassign $centre x y
  lassign [driver_location $stall_net] sx sy
  lassign [driver_location $pass_net] px py
  if { abs($sx - $x) + abs($sy - $y) <= abs($px - $x) + abs($py - $y) } {
    add_cell eco_flush_apply_$group NOR2x2_ASAP7_75t_SL $centre \
      [list A $waiting_n_to_groups B $stall_net Y $group_apply]
    set source [$stall_net getName]
  } else {
    add_cell eco_flush_apply_$group AND2x4_ASAP7_75t_SL $centre \
      [list A $waiting_to_groups B $pass_net Y $group_apply]
    set source [$pass_net getName]
  }
  add_cell eco_flush_keep_inv_$group INVx3_ASAP7_75t_SL $centre [list A $group_apply Y $group_keep]
  note "flag group $group: the stall from $source"
  for { set bit 0 } { $bit < 16 } { incr bit } {
    set slot [expr { $group * 16 + $bit }]
    set open_flop [lindex $flags $bit]
    set close_flop [instance "u_pipe.u_slot_table.g_flags\[$group\].close_word\[$bit\]\$_SDFF_PP0_"]
    set open_next [[$open_flop findITerm D] getNet]
    set close_next [[$close_flop findITerm D] getNet]
    set open_flush [new_net eco_open_next_$slot]
    set close_flush [new_net eco_close_next_$slot]
    # Place each gate midway between the start driver and its flop, in the fast cells
    set driver [driver_location $open_next]
    add_cell eco_open_hold_$slot AND2x2_ASAP7_75t_SL [midpoint $driver [location_of $open_flop]] \
      [list A $open_next B $group_keep Y $open_flush]
    add_cell eco_close_flush_$slot AO21x2_ASAP7_75t_SL [midpoint $driver [location_of $close_flop]] \
      [list A1 $group_apply A2 $open_next B $close_next Y $close_flush]
    move_pin $open_flop D $open_flush
    move_pin $close_flop D $close_flush
    incr slot_cells 2
  }
}
note "close at allocation: $slot_cells slot cells, 34 drivers"

# STATUS bit 26, pipe_empty
set idle_stages [new_net eco_pipe_idle_stages]
set status_read [new_net eco_status_read]
set status_index_n [new_net eco_status_index_inv]
set status_not [new_net eco_status_other]
set empty_read [new_net eco_pipe_empty_read]
set value_26 [new_net eco_read_value_26]
add_cell eco_pipe_idle_stages AND4x1_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $read_quad_1_n B $read_quad_0_n C $route_quad_1_n D $merge_live_n Y $idle_stages]
add_cell eco_status_index_inv INVx1_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $status_index Y $status_index_n]
add_cell eco_status_other OR4x1_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $status_upper B $read_addr_5 C $read_addr_4 D $status_other Y $status_not]
add_cell eco_status_read NOR2x1_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $status_index_n B $status_not Y $status_read]
add_cell eco_pipe_empty_read AND5x1_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $status_read B $idle_stages C $waiting_qn D $route_quad_0_n E $intake_valid_n Y $empty_read]
add_cell eco_read_value_26 OR2x2_ASAP7_75t_R [location_of $axi_anchor] \
  [list A $read_value_26 B $empty_read Y $value_26]
set value_loads [$read_value_26 getITerms]
foreach iterm $value_loads {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst getName] ne "eco_read_value_26" } {
    move_pin $inst [[$iterm getMTerm] getName] $value_26
  }
}

# Clock each new flop from the nearest leaf net of its clock, and stitch it into the nearest chain
# ahead of the nearest scan flop, with that flop's scan enable
proc nearest_flop { flop pattern } {
  global block added
  lassign [$flop getLocation] x y
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if { ![string match "SDFH*" [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0 } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" || ![string match $pattern [$clock getName]] } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "Flush ECO: no scan flop on a clock net like $pattern"
  }
  return $best
}

foreach {flop pattern} [list $request_flop {clknet_leaf_*__11699_} $waiting_flop {clknet_leaf_*_clk}] {
  set neighbour [nearest_flop $flop $pattern]
  set clock [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set chain_in [[$neighbour findITerm SI] getNet]
  [$flop findITerm SI] connect $chain_in
  move_pin $neighbour SI [[$flop findITerm QN] getNet]
  lappend touched $clock
  note "[$flop getName]: clock [$clock getName], scan input [$chain_in getName], ahead of [$neighbour getName]"
}

# Report the chains as stitching does, for the scan shift check of this layout
proc next_scan_flop { net } {
  set sinks {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend sinks $inst
        continue
      }
      set inputs [llength [lmap other [$inst getITerms] { expr { [$other isInputSignal] ? $other : [continue] } }]]
      set outputs [lmap other [$inst getITerms] { expr { [$other isOutputSignal] ? $other : [continue] } }]
      if { $inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" } {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  if { [llength $sinks] > 1 } {
    error "Flush ECO: a scan chain forks at [[lindex $seen 0] getName]"
  }
  return [lindex $sinks 0]
}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while { [set flop [next_scan_flop $net]] ne "" } {
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "Scan stitch: chain $chain has $length flops"
}

# Spare-cell clusters in the free sites of the logic rows, one per 25 um square
# Each cluster holds two-input NAND and NOR gates, two inverters, an AND-OR gate, an AO22 that
# serves as a multiplexer (the library has no multiplexer cell) and a scan flop. Every input, the
# clock and the scan pins are tied low through the cluster's tie cell, and outputs stay open.
set spare_mix {
  NAND2x1_ASAP7_75t_R {A B}
  NOR2x1_ASAP7_75t_R {A B}
  INVx1_ASAP7_75t_R {A}
  INVx1_ASAP7_75t_R {A}
  AO21x1_ASAP7_75t_R {A1 A2 B}
  AO22x1_ASAP7_75t_R {A1 A2 B1 B2}
  SDFHx1_ASAP7_75t_R {CLK D SE SI}
}
set pitch [ord::microns_to_dbu 25.0]
set core [$block getCoreArea]
set macro_boxes {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set spare_list [open $::env(RESULTS_DIR)/6_0_spare_cells.tsv w]
set clusters 0
for { set column 0 } { [$core xMin] + $column * $pitch + $pitch / 2 < [$core xMax] } { incr column } {
  for { set row 0 } { [$core yMin] + $row * $pitch + $pitch / 2 < [$core yMax] } { incr row } {
    set x [expr { [$core xMin] + $column * $pitch + $pitch / 2 }]
    set y [expr { [$core yMin] + $row * $pitch + $pitch / 2 }]
    set in_macro 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set in_macro 1
      }
    }
    if { $in_macro } {
      continue
    }
    set prefix spare_${column}_${row}
    set tie [new_net ${prefix}_tie_lo]
    add_cell ${prefix}_tie TIELOx1_ASAP7_75t_R [list $x $y] [list L $tie]
    set index 0
    foreach {master pins} $spare_mix {
      set connections {}
      foreach pin $pins {
        lappend connections $pin $tie
      }
      add_cell ${prefix}_$index $master [list $x $y] $connections
      incr index
    }
    incr clusters
  }
}
note "spare cells: $clusters clusters of [expr { [llength $spare_mix] / 2 }] cells and a tie cell"

# Repair the hold of axi_aresetn into u_reset.axi_hold in scan shift
# The port's budget counts from the clock's mean arrival, which the two new sinks and their rerouted
# leaf nets move: the window of this path (its setup is timed from clk_axi) lost 0.3 ps at FF, under
# the 4.2 ps of version 1.2. The hold buffer in front of the flop takes the LVT cell of the same
# footprint, which is slower, while the setup of the path keeps about 20 ps.
set hold_flop [instance {u_reset.axi_hold$_SDFF_PP1_}]
set hold_buffer ""
foreach iterm [[[$hold_flop findITerm D] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set hold_buffer [$iterm getInst]
  }
}
if { $hold_buffer eq "" || [[$hold_buffer getMaster] getName] ne "BUFx2_ASAP7_75t_SL" } {
  error "Flush ECO: expected a BUFx2_ASAP7_75t_SL hold buffer on u_reset.axi_hold/D"
}
$hold_buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
note "hold: [$hold_buffer getName] on u_reset.axi_hold/D swapped to BUFx2_ASAP7_75t_L"

# Join the supply pins of the new cells
global_connect

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Record where the spares went, for the next change
puts $spare_list "# Spare cells of the flush ECO, written by eco/flush.tcl: instance, cell, x and y in um"
foreach inst $added {
  if { [string match "spare_*" [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts $spare_list [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $spare_list

note "added [llength $added] cells, rewired [llength [lsort -unique $touched]] start nets"

# Reroute only the nets whose pins changed
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Judge the edit on the router's timing before the detailed route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to [get_pins -hierarchical *g_flags*word*/D] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [get_pins -hierarchical *g_flags*word*/D] -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_0_flush_eco_placed.odb

# Route the edit
set drc_report $::env(REPORTS_DIR)/6_0_flush_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  error "Flush ECO: the incremental route left violations, see $drc_report"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
