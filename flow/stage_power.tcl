# Power of a stage's database at the typical corner, on the workload's activity from a simulation
# of the stage's own netlist, with wires estimated from the placement. The script that calls it
# stops where the dump leaves a pin without activity.
foreach lib $::env(TT_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "-placement"}]
read_vcd -scope $::env(VCD_SCOPE) $::env(STAGE_VCD)
report_activity_annotation
report_power

# Drop of the stage on the same power, where asked for
if { [info exists ::env(STAGE_IR_DIR)] && $::env(STAGE_IR_DIR) ne "" } {
  source [file join [file dirname [info script]] stage_ir.tcl]
}
