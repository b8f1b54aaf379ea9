# Worst setup paths of a stage, grouped by the part of the design that they cross
#
# The stage's database is timed at the slow corner with the functional constraints of its grade
# (on-chip variation and uncertainty included), the clock tree propagated and the wires estimated
# from the global route. The worst path into each endpoint is taken once and put into the first
# group whose rule it matches, in the order below. Each group gets its worst slack, its total
# negative slack and the count of endpoints that miss, and the report lists the worst paths of
# each group. Environment: LIB_FILES, ODB_FILE, SDC_FILE, PLATFORM_DIR, REPORT_FILE,
# PARASITICS (-global_routing, -placement, or the routed layout's SPEF), and CLOCKS (ideal before
# the tree).

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
# Clocks are ideal before the tree (CLOCKS=ideal) and propagated from the tree's stage on
set ::clock_tree_built [expr {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"}]
read_sdc $::env(SDC_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(PARASITICS)] } {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics $::env(PARASITICS)
}

# Groups. The worst path into each endpoint goes to the first group whose rule it matches, in the
# order below; an endpoint at the enable of a clock gate that synthesis added (outside the
# modules) goes by the part of the design that it starts in. Two groups are asked for by their own
# paths instead, since another path is often the worst
# into their endpoints: the scoreboard macros' read (every path from a scoreboard macro's read
# clock) and disp_ready into STATUS bit 27 (every path from disp_ready into a register whose name
# holds read_data[27], dispatch_stall or dispatch_held)
set groups {
  axi_port         "AXI4-Lite port paths (axi_aresetn and the other axi_ inputs, ready, valid and data outputs)"
  disp_ready_bit27 "disp_ready into STATUS bit 27 (its own paths)"
  block_reset      "Block reset (from the two reset stages)"
  clock_crossing   "clk_axi to clk and back (register reads, configuration into S3, requests)"
  s2_macro_read    "S2 scoreboard macro read (its own paths, from the macros' read clock)"
  intake           "Intake (rast_ ports and the S0 registers)"
  route            "S1 route (into the route registers and the scoreboard macros' inputs)"
  s2_read          "S2 read stage registers, from S1"
  s3_merge         "S3 merge stage (into the merge, update and slot table registers)"
  retire           "Retire and dispatch (R0 to R2, disp_ outputs, pending-buffer macros)"
  counters         "Counters and snapshots"
  scan_path        "Scan data inputs of the flops in functional mode"
  other            "Other paths"
}

# The part of the design that a pin belongs to, by its name
proc region {name} {
  foreach {pattern part} {
    {^rast_}                              intake
    {u_pipe[./]u_intake[./]}              intake
    {u_pipe[./]u_route[./]}               route
    {u_pipe[./]g_bank}                    route
    {u_pipe[./]u_readback[./]}            s2_read
    {u_pipe[./](u_merge|u_update|u_slot_table)[./]} s3_merge
    {^disp_}                              retire
    {u_retire[./]|u_dispatch[./]|u_pending[./]} retire
    {u_counters[./]}                      counters
  } {
    if {[regexp $pattern $name]} { return $part }
  }
  return other
}

proc classify {start end start_clock end_clock} {
  set axi_out {^axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)}
  if {[regexp {^axi_} $start] || [regexp $axi_out $end]} { return axi_port }
  if {[regexp {u_reset[./](rst|reset_meta)} $start]} { return block_reset }
  if {$start_clock ne $end_clock} { return clock_crossing }
  if {[regexp {/SI$} $end]} { return scan_path }
  if {[regexp {^rast_} $start]} { return intake }
  if {[regexp {^clockgate} $end]} { return [region $start] }
  return [region $end]
}

# The worst slack of each endpoint of a set of paths
proc endpoint_slacks {paths} {
  set worst [dict create]
  foreach path_end $paths {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      set start_pin [get_property $path_end startpoint]
      dict set worst $end [list $slack [get_full_name $start_pin] $end \
        [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
        $start_pin [get_property $path_end endpoint]]
    }
  }
  return [dict values $worst]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set total 0
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set group [classify $start $end $start_clock $end_clock]
  dict lappend members $group [list $slack $start $end $start_clock $end_clock $start_pin $end_pin]
  incr total
}

# The two groups of their own paths
set macro_clocks [get_pins -quiet -hierarchical u_pipe.g_bank*u_macro/rclk]
if {[llength $macro_clocks] == 0} {
  error "path_groups: no scoreboard macro read clock pin found"
}
dict set members s2_macro_read [endpoint_slacks [find_timing_paths -path_delay max -from $macro_clocks \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
set bit27_registers [get_cells -quiet -hierarchical -filter "is_sequential == 1" *read_data*27*]
foreach pattern {*dispatch_stall* *dispatch_held*} {
  set bit27_registers [concat $bit27_registers [get_cells -quiet -hierarchical -filter "is_sequential == 1" $pattern]]
}
set bit27_data [list]
foreach register $bit27_registers {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[regexp {/(D|SI|SE|CLK)$} [get_full_name $pin] -> name] && $name eq "D"} { lappend bit27_data $pin }
  }
}
if {[llength $bit27_data] == 0} {
  error "path_groups: no register of STATUS bit 27 found"
}
dict set members disp_ready_bit27 [endpoint_slacks [find_timing_paths -path_delay max -from [get_ports disp_ready] \
  -to $bit27_data -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {$total == 0} {
  error "path_groups: no timed endpoint found"
}

# Every endpoint with its group, for reading beside the report
set table [open [file rootname $::env(REPORT_FILE)].tsv w]
puts $table "group\tslack_ps\tstartpoint\tstart_clock\tendpoint\tend_clock"
foreach {group text} $groups {
  if {![dict exists $members $group]} continue
  foreach member [lsort -real -index 0 [dict get $members $group]] {
    lassign $member slack start end start_clock end_clock
    puts $table [format "%s\t%.1f\t%s\t%s\t%s\t%s" $group $slack $start $start_clock $end $end_clock]
  }
}
close $table

set out [open $::env(REPORT_FILE) w]
puts $out "Setup paths by group: [file tail $::env(ODB_FILE)], [file tail $::env(SDC_FILE)], SS, wires $::env(PARASITICS)"
puts $out "Clock periods: [join [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }] {, }]"
puts $out "Endpoints timed: $total"
puts $out ""
puts $out [format "%-17s %10s %12s %8s %9s  %s" group WNS_ps TNS_ps missing endpoints description]
foreach {group text} $groups {
  set worst ""
  set tns 0.0
  set missing 0
  set count 0
  if {[dict exists $members $group]} {
    foreach member [dict get $members $group] {
      set slack [lindex $member 0]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set tns [expr {$tns + $slack}]; incr missing }
      incr count
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-17s %10s %12s %8s %9d  %s" $group - - - 0 $text]
  } else {
    puts $out [format "%-17s %10.1f %12.1f %8d %9d  %s" $group $worst $tns $missing $count $text]
  }
}
puts $out ""
foreach {group text} $groups {
  if {![dict exists $members $group]} continue
  puts $out "== $group: worst endpoints"
  set shown 0
  foreach member [lsort -real -index 0 [dict get $members $group]] {
    lassign $member slack start end start_clock end_clock
    puts $out [format "  %8.1f  %s (%s) -> %s (%s)" $slack $start $start_clock $end $end_clock]
    if {[incr shown] == 8} break
  }
}
puts $out ""
foreach {group text} $groups {
  if {![dict exists $members $group]} continue
  set worst [lindex [lsort -real -index 0 [dict get $members $group]] 0]
  puts $out "== $group: worst path"
  close $out
  report_checks -path_delay max -from [lindex $worst 5] -to [lindex $worst 6] -fields {fanout cap slew} -digits 1 \
    >> $::env(REPORT_FILE)
  set out [open $::env(REPORT_FILE) a]
}
close $out
puts "Path groups: $::env(REPORT_FILE)"
