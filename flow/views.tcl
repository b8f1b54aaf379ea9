# Hand-off views of one session

foreach name {LIB_FILES ODB_FILE VIEWS_DIR VIEW} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Views: FAIL, $name is not given"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# Load the final database at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1

# Write a flat copy of one mode's constraints. The project's files place the port delays at the mean
# clock arrival by a sourced procedure, and write_sdc turns that into numbers and a reference pin
if { $view == "sdc" } {
  read_sdc $::env(SDC_FILE)
  set mode $::env(MODE)
  write_sdc -digits 4 $views/${design}_$mode.sdc
  puts "Views: wrote $views/${design}_$mode.sdc from [file tail $::env(SDC_FILE)]"
  exit 0
}

# Write the abstract, and read a flat constraints file back to show that it stands alone
if { $view == "lef" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Views: wrote $views/$design.lef"
  if { [info exists ::env(READBACK_SDC)] } {
    read_sdc $::env(READBACK_SDC)
    puts "Views: read back [file tail $::env(READBACK_SDC)] with [llength [all_clocks]] clocks"
  }
  exit 0
}

# Extract this corner's parasitics
set corner $::env(CORNER)
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "Views: wrote $spef"

# Write the timing model from the flat constraints without driving cells. The parasitics are read
# again after the constraints, because a load set later is timed wrongly until then
read_sdc $::env(SDC_FILE)
read_spef $spef
puts "Views: [file tail $::env(ODB_FILE)] at $corner with [file tail $::env(SDC_FILE)]"
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Views: wrote $views/${design}_$corner.lib"
