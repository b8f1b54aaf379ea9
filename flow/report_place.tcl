# Placement report

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [list]

# Worst paths at the slow corner
set paths_file [file rootname $::env(SUMMARY_FILE)]_paths.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $paths_file
lappend summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set endpoints [all_registers -clock $name -data_pins]
  set clock_worst 1e30
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if { $slack < $clock_worst } {
      set clock_worst $slack
    }
  }
  lappend summary [format "  worst slack into registers of %s: %.1f ps" $name $clock_worst]
}

# Electrical limits after repair
lappend summary [format "slew, capacitance and fanout violations: %d, %d, %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Instances by kind and threshold voltage
set counts [dict create total 0 cells 0 macros 0 flops 0 buffers 0 LVT 0 RVT 0 SLVT 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts total
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [string match "TAPCELL*" $name] } {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
  if { [$master isSequential] } {
    dict incr counts flops
  }
  if { [string match "BUF*" $name] || [string match "HB*" $name] } {
    dict incr counts buffers
  }
  switch -glob $name {
    *_SL { dict incr counts SLVT }
    *_R { dict incr counts RVT }
    *_L { dict incr counts LVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set vt_total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
lappend summary [format "instances %d: %d cells, %d taps, %d macros; %d flops and clock gates, %d buffers" \
  [dict get $counts total] [dict get $counts cells] [dict get $counts taps] [dict get $counts macros] \
  [dict get $counts flops] [dict get $counts buffers]]
lappend summary [format "threshold voltage: LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of cells)" \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $vt_total}]]
lappend summary [format "utilization %.1f%% (%.0f um2 of cells and taps, %.0f um2 of macros, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Trial global route for the overflow estimate; the database is not saved
source $::env(PLATFORM_DIR)/fastroute.tcl
set congestion_file [file rootname $::env(SUMMARY_FILE)]_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file
set markers 0
if { [file exists $congestion_file] } {
  set file [open $congestion_file]
  while { [gets $file line] >= 0 } {
    if { [string match "*violation type*" $line] } {
      incr markers
    }
  }
  close $file
}
lappend summary "global route: $markers congested places (see [file tail $congestion_file])"

set file [open $::env(SUMMARY_FILE) w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
