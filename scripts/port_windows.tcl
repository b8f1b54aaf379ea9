# Timing windows of one input port in one mode and corner: the worst setup and hold slack of the
# paths that start at the port, with their endpoints. A reading aid for the integration notes,
# which give the windows of axi_aresetn at each grade's clocks.
# Environment: CORNER, LIB_FILES, ODB_FILE, SDC_FILE, SPEF_FILE, PORT, MODE, and BOUND_TO (a pin whose
# path from the port a maximum delay bounds, reported on its own where given).

foreach name {CORNER LIB_FILES ODB_FILE SDC_FILE SPEF_FILE PORT MODE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) $::env(ODB_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set port [get_ports $::env(PORT)]
if { [llength $port] != 1 } {
  puts "FAIL: no port $::env(PORT)"
  exit 1
}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "FAIL: no $kind path from $::env(PORT) in $::env(MODE) at $::env(CORNER)"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "Port window: %s %s %s %s slack %.1f ps into %s" $::env(PORT) $::env(MODE) $::env(CORNER) $kind \
    [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}
if { [info exists ::env(BOUND_TO)] && $::env(BOUND_TO) ne "" } {
  set pins [get_pins $::env(BOUND_TO)]
  if { [llength $pins] != 1 } {
    puts "FAIL: no pin $::env(BOUND_TO)"
    exit 1
  }
  set path [lindex [find_timing_paths -from $port -to $pins -path_delay max -group_path_count 1] 0]
  if { $path eq "" } {
    puts "FAIL: no path from $::env(PORT) to $::env(BOUND_TO)"
    exit 1
  }
  puts [format "Port window: %s %s %s bound slack %.1f ps into %s" $::env(PORT) $::env(MODE) $::env(CORNER) \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
