# Synthesis of the block

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, LVT first, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the technology for wire estimates
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL, macros stay instances of their Liberty cells
read_rtl -top $top {*}$::env(SYNTH_RTL_FILES)

# Keep the levels above cells that the constraints name by path
set_keep_hierarchy -as_named $::env(SYNTH_KEEP_CELLS)

# Trial runs keep every module, optimised across their borders, to count cells by module
if {[info exists ::env(SYNTH_COUNT_BY_MODULE)] && $::env(SYNTH_COUNT_BY_MODULE)} {
  set_keep_hierarchy -all -across
}

# Keep registers as written and in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks where it pays; a cap on the bits behind one gate, where set
set gating_args [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)]
if {![info exists ::env(SYNTH_CLOCK_GATE_AUTO)] || $::env(SYNTH_CLOCK_GATE_AUTO)} {
  lappend gating_args -auto
}
if {[info exists ::env(SYNTH_CLOCK_GATE_MAX_BITS)] && $::env(SYNTH_CLOCK_GATE_MAX_BITS) ne ""} {
  lappend gating_args -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}
puts "Clock gating: $gating_args"
set_clock_gating {*}$gating_args

# With a weight on power, gates and sizes follow the workload's activity at the top's ports
set synth_args [list -stages $out/stages]
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne "" && $::env(SYNTH_POWER_WEIGHT) > 0} {
  if {![info exists ::env(SYNTH_ACTIVITY)] || ![file exists $::env(SYNTH_ACTIVITY)]} {
    error "a power weight needs the workload's activity (SYNTH_ACTIVITY)"
  }
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock $::env(SYNTH_ACTIVITY_CLOCK) $::env(SYNTH_ACTIVITY)
  lappend synth_args -power $::env(SYNTH_POWER_WEIGHT)
}

# The constraints folder is readable too, since a grade's constraints in a folder below it read the
# shared settings from there
set sdc_read_dirs [list -read_dir $::env(SDC_HELPER_DIR)]
if {[info exists ::env(SYNTH_CONSTRAINTS_DIR)]} {
  lappend sdc_read_dirs -read_dir $::env(SYNTH_CONSTRAINTS_DIR)
}
read_sdc {*}$sdc_read_dirs $::env(SYNTH_SDC_FILE)

synthesize {*}$synth_args
write_hints $out/hints

# Write the netlist and the reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
puts "Synthesis wrote $out/$top.v"
