# Hand-off views of one corner

foreach name {CORNER LIB_FILES ODB_FILE SDC_FILE SPEF_FILE VIEWS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "Views: [file tail $::env(ODB_FILE)] at $corner with [file tail $::env(SDC_FILE)]"

# Write the timing model of this corner
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Views: wrote $views/${design}_$corner.lib"

# Write the abstract once, with the first corner
if { [info exists ::env(WRITE_SHARED_VIEWS)] && $::env(WRITE_SHARED_VIEWS) } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Views: wrote $views/$design.lef"
}
