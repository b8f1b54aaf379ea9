# Scan shift timing of the 1.0 GHz grade, the same 10 ns shift as the 880 MHz grade

set constraints_dir [file dirname [file normalize [info script]]]

# Shift clock
# The divider's gate passes every edge while scan_en is high, so there is no clk_axi here.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high: every register shifts
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname $constraints_dir] fmu_common.sdc]

# Count port delays from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]

# Every port at 40% of the shift period
set port_delay [expr {0.4 * $shift_period}]
set_input_delay {*}$core_clock -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $port_delay [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
