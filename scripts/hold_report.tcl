# Hold slack by endpoint

foreach name {LIB_FILES ODB_FILE SPEF_FILE SDC_FILE PLATFORM_DIR REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# Read the layout with its extracted parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
puts "Hold report of [file tail $::env(ODB_FILE)] with [file tail $::env(SDC_FILE)]"

# Write the worst hold path to each of the worst endpoints
set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  puts "FAIL: no hold path"
  exit 1
}
set out [open $::env(REPORT_FILE) w]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%.5f" $endpoint [expr { [get_property $path slack] * 1e-3 }]]
}
close $out
puts "  [llength $paths] endpoints written to [file tail $::env(REPORT_FILE)]"
