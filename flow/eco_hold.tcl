# Hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_4_hold_eco.rpt
set report [open $report_file w]

# Print each step and keep it in the report
proc note { report text } {
  puts "Hold ECO: $text"
  puts $report $text
  flush $report
}

# Time every mode of sign-off, each with a slow and a fast scene. The first mode keeps the
# scenes of the session, and each other mode gets two of its own on the same libraries
set modes {}
foreach {mode constraints} $::env(ECO_MODES) {
  set_mode $mode
  if { [llength $modes] > 0 } {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set ::clock_tree_built 1
  source $constraints
  lappend modes $mode
}
set_mode [lindex $modes 0]
note $report "modes $modes, scenes [lmap scene [get_scenes] { $scene name }]"

# Extract the routed wires for the timer
proc extract_wires { spef_file } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
}

# Report the worst setup and hold slack of each scene
proc report_scenes { report stage } {
  foreach scene [get_scenes] {
    set name [$scene name]
    set setup [find_timing_paths -path_delay max -scenes $name -group_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -path_delay min -scenes $name -group_path_count 1 -sort_by_slack]
    set setup_slack [expr { [llength $setup] ? [format %.2f [get_property [lindex $setup 0] slack]] : "none" }]
    set hold_slack [expr { [llength $hold] ? [format %.2f [get_property [lindex $hold 0] slack]] : "none" }]
    note $report [format "%-7s %-11s setup %8s ps  hold %8s ps" $stage $name $setup_slack $hold_slack]
  }
}

extract_wires $::env(OBJECTS_DIR)/5_4_hold_eco_before.spef
report_scenes $report before

# Collect the register and macro pins whose hold slack is under the ECO's margin in some scene.
# Both margins stand above the flow's own: on the layout of run r11, sign-off's hold read 2.7 ps
# below this timer's (7.4 ps against 10.1 ps) and its setup 9.7 ps above (18.3 ps against 8.7 ps)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set misses [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
set ends {}
foreach path $misses {
  set pin [get_property $path endpoint]
  if { [$pin is_top_level_port] } {
    note $report "skipped port [get_full_name $pin]: a delay cell goes on register and macro pins only"
    continue
  }
  if { [lsearch -exact $ends $pin] < 0 } {
    lappend ends $pin
  }
}
note $report "[llength $ends] pins under $hold_margin ps of hold, padded to $hold_margin ps with $::env(ECO_DELAY_CELLS) while setup keeps $setup_margin ps"

# Put delay cells in front of each pin, one a round, until hold meets the margin. Each round takes
# the slowest cell of the list that leaves setup its margin, and a pin that no cell fits stays as it is.
# The fillers go first, so that the new cells find room, and the router records what the edits touch
if { [llength $ends] > 0 } {
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}
set inserted {}
set touched_nets {}
array set is_new {}
set open_ends $ends
for { set round 1 } { $round <= $::env(ECO_MAX_CELLS_PER_PIN) && [llength $open_ends] > 0 } { incr round } {
  set next_ends {}
  foreach pin $open_ends {
    set pin_name [get_full_name $pin]
    set hold_slack [get_property $pin slack_min]
    if { $hold_slack >= $hold_margin } {
      continue
    }
    set old_net [get_full_name [get_nets -of_objects $pin]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set kept ""
    foreach master $::env(ECO_DELAY_CELLS) {
      set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list $x $y] -buffer_name hold_eco -net_name hold_eco_net]
      if { [catch { get_full_name $cell } cell_name] } {
        set cell_name [$cell getName]
      }
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack >= $setup_margin } {
        set kept $cell_name
        break
      }
      remove_buffers [list $cell_name]
    }
    if { $kept eq "" } {
      note $report [format "round %d %s: hold %.2f ps, kept as is, since every cell leaves setup under %s ps" \
        $round $pin_name $hold_slack $setup_margin]
      continue
    }
    lappend inserted $kept
    set is_new($kept) 1
    lappend touched_nets $old_net
    note $report [format "round %d %s: hold %.2f -> %.2f ps, setup %.2f ps, %s (%s)" \
      $round $pin_name $hold_slack [get_property $pin slack_min] $setup_slack $kept $master]
    lappend next_ends $pin
  }
  set open_ends $next_ends
}
note $report "inserted [llength $inserted] cells"

# Legalize the new cells alone, and reroute the nets that they cut
if { [llength $inserted] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { ![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
      lappend route_args $option $::env($variable)
    }
  }
  detailed_route {*}$route_args
  if { [file exists $drc_report] && [file size $drc_report] > 0 } {
    error "Hold ECO: the incremental route left violations, see $drc_report"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
} elseif { [llength $ends] > 0 } {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
}

# Time the result on wires extracted again
extract_wires $::env(OBJECTS_DIR)/5_4_hold_eco_after.spef
report_scenes $report after
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
