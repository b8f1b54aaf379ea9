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
estimate_parasitics -placement
read_vcd -scope $::env(VCD_SCOPE) $::env(STAGE_VCD)
report_activity_annotation
report_power
