# Dispatch-held status on the spare cells of version 1.3

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 5_route.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_metal_eco.rpt w]

proc note { text } {
  global report
  puts "Metal ECO: $text"
  puts $report $text
  flush $report
}

proc instance { name } {
  global block
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "Metal ECO: no instance $name"
  }
  return $inst
}

proc start_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "Metal ECO: no net $name in the start layout"
  }
  return $net
}

proc microns { location } {
  lassign $location x y
  return [format "(%.3f, %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Read the spare cells that version 1.3 placed
# Each must stand in the start layout with its listed cell and place, and with every input on its
# cluster's tie cell, or it is not free.
set spares {}
set spare_lines {}
set spare_file [open $::env(SPARE_CELLS) r]
while { [gets $spare_file line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  lassign [split $line "\t"] name master x y
  set inst [instance $name]
  if { [[$inst getMaster] getName] ne $master } {
    error "Metal ECO: spare $name is [[$inst getMaster] getName], the list says $master"
  }
  lassign [$inst getLocation] ix iy
  if { abs([ord::dbu_to_microns $ix] - $x) > 0.0005 || abs([ord::dbu_to_microns $iy] - $y) > 0.0005 } {
    error "Metal ECO: spare $name stands at [microns [$inst getLocation]], the list says ($x, $y)"
  }
  lappend spares $inst
  lappend spare_lines $name $line
}
close $spare_file
note "read [llength $spares] spare cells"

proc tie_net { inst } {
  set cluster [join [lrange [split [$inst getName] _] 0 2] _]
  return [start_net ${cluster}_tie_lo_net]
}

proc is_free { inst } {
  set tie [tie_net $inst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne $tie } {
      return 0
    }
  }
  return 1
}

# Take the nearest free spare of a cell type to a place
set used {}
proc take_spare { master location } {
  global spares used
  lassign $location x y
  set best ""
  set best_distance -1
  foreach inst $spares {
    if { [[$inst getMaster] getName] ne $master || [lsearch -exact $used $inst] >= 0 || ![is_free $inst] } {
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
    error "Metal ECO: no free spare $master; the change cannot be made from the spares"
  }
  lappend used $best
  return $best
}

# Move one input pin of a cell to another net
set touched {}
proc move_pin { inst pin net } {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend touched $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched $net
}

# Drive a new net from a spare's output
proc drive { inst pin name } {
  global block touched
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  lappend touched $net
  return $net
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets of the start layout that the change joins
# The stall register's data input carries disp_valid and not disp_ready of this cycle, low in reset.
set stall_next       [start_net _35281_]             ;# u_counters.dispatch_stall/D
set stall_n          [start_net _05268_]             ;# u_counters.dispatch_stall/QN
set status_read      [start_net eco_status_read_net] ;# a read of STATUS, outside the AXI reset
set read_value_27    [start_net _29556_]             ;# bit 27 of the counters' read value
set stall_flop       [instance {u_counters.dispatch_stall$_SDFF_PP0_}]
set read_flop        [instance {u_axi.read_data[27]$_DFFE_PP_}]
set read_enable_mux  [instance _62335_]              ;# keeps read_data[27] unless a read is taken

if { [[$stall_flop findITerm D] getNet] ne $stall_next || [[$stall_flop findITerm QN] getNet] ne $stall_n } {
  error "Metal ECO: u_counters.dispatch_stall is not on the expected nets"
}
if { [[$read_flop findITerm D] getNet] ne [[$read_enable_mux findITerm Y] getNet]
     || [[$read_enable_mux findITerm B2] getNet] ne $read_value_27 } {
  error "Metal ECO: read_data[27] is not fed as expected"
}

# Join the two cycles near the counters
# The register gives only QN, so the OR of both cycles is a NAND of their inverses.
set next_inverter [take_spare INVx1_ASAP7_75t_R [$stall_flop getLocation]]
set held_gate [take_spare NAND2x1_ASAP7_75t_R [$stall_flop getLocation]]
move_pin $next_inverter A $stall_next
set stall_next_n [drive $next_inverter Y metal_dispatch_stall_next_n]
move_pin $held_gate A $stall_n
move_pin $held_gate B $stall_next_n
set held [drive $held_gate Y metal_dispatch_held]

# Add the STATUS select and the term into read-data bit 27, next to the AXI4-Lite slave
set status_gate [take_spare AO21x1_ASAP7_75t_R [$read_flop getLocation]]
move_pin $status_gate A1 $status_read
move_pin $status_gate A2 $held
move_pin $status_gate B $read_value_27
set status_value [drive $status_gate Y metal_read_value_27]
move_pin $read_enable_mux B2 $status_value

foreach inst $used {
  note "used [$inst getName] ([[$inst getMaster] getName]) at [microns [$inst getLocation]]"
}
foreach net [lsort -unique $touched] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  note "net [$net getName]: [join $pins {, }]"
}

# Record the spares that stay free, for the next change
set remaining [open $::env(RESULTS_DIR)/6_0_spare_cells_remaining.tsv w]
puts $remaining "# Spare cells left after the dispatch-held change, written by eco/dispatch_held.tcl: instance, cell, x and y in um"
foreach {name line} $spare_lines {
  if { [lsearch -exact $used [instance $name]] < 0 } {
    puts $remaining $line
  }
}
close $remaining

# Reroute only the nets whose pins changed
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "rerouted [llength [lsort -unique $touched]] nets whose pins changed"

# Judge the change on the router's timing before the detailed route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through $held -digits 1 -fields {slew cap}
report_checks -path_delay min -through $held -digits 1
report_checks -path_delay max -to [$read_flop getName]/D -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_0_metal_eco_placed.odb

# Route the change
set drc_report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  error "Metal ECO: the route left violations, see $drc_report"
}

# Fill and supplies
# No cell moved, so the fill of version 1.3 stands and the filler finds no gap.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
