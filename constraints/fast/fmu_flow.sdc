# Implementation timing of the 1.0 GHz grade

# Find the functional constraints; the flow first reads a copy of this file from its results
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/fmu_func.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints_dir/fmu_func.sdc

# Free scan_en again, so that the flow also repairs hold on the shift paths
unset_case_analysis [get_ports scan_en]
