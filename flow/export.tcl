# Export a stage as DEF, and as a netlist for the equivalence check

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "Export: wrote $::env(DEF_FILE)"

# Take the scan outputs off the netlist, which the RTL drives low
if { [info exists ::env(VERILOG_FILE)] } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { [string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(VERILOG_FILE)
  puts "Export: wrote $::env(VERILOG_FILE) without the scan outputs"
}
