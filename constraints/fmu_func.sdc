# Functional timing

set constraints_dir [file dirname [file normalize [info script]]]

# Core clock
set clock_period 1136
create_clock -name clk -period $clock_period [get_ports clk]

# Find the divider's clock gate by its path, with any hierarchy separator
set divider_output {}
foreach cell [get_cells -hierarchical *u_icg] {
    if {[regexp {^u_clock_div\\?[/._]u_gate\\?[/._]u_icg$} [get_full_name $cell]]} {
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {[/.]GCLK$} [get_full_name $pin]]} {
                lappend divider_output $pin
            }
        }
    }
}
if {[llength $divider_output] != 1} {
    error "fmu_func.sdc: expected one u_clock_div/u_gate/u_icg/GCLK, found [llength $divider_output]"
}

# AXI4-Lite clock, every second pulse of clk passed by the gate
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $divider_output

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low: the chains shift only in shift mode, which has its own constraints
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/fmu_common.sdc

# Count port delays from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# Rasterizer intake
set_input_delay {*}$core_clock -max 510 $rast_inputs
set_input_delay {*}$core_clock -min 0 $rast_inputs
set_output_delay {*}$core_clock -max 510 $rast_outputs
set_output_delay {*}$core_clock -min 0 $rast_outputs

# Shader dispatch
set_input_delay {*}$core_clock -max 570 $disp_inputs
set_input_delay {*}$core_clock -min 0 $disp_inputs
set_output_delay {*}$core_clock -max 570 $disp_outputs
set_output_delay {*}$core_clock -min 0 $disp_outputs

# AXI4-Lite, reset included, on the divided clock
set_input_delay {*}$axi_clock -max 910 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 910 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# axi_aresetn into the first flop of the core-clock synchronizer of the AXI4-Lite reset. The flop
# samples the port at every core edge, but its value acts only while the block reset holds clk_axi
# stopped (interface specification, section Resets), where the port has no clk_axi edge to be timed
# against; the second flop takes the metastability of a sample at a core edge in the middle of a
# clk_axi period. The bound is a whole clk_axi period (two core periods) from the port's clk_axi
# edge, input delay included, as for the port's paths into the clk_axi flops; the hold check stays.
# A property proof (make reset-window-proof) shows that the pending AXI4-Lite reset is set only
# while the block reset holds, and cleared only at a clk_axi edge
set aresetn_sync_data [get_pins -quiet -hierarchical -filter "direction == input" *aresetn_sync_meta*/D]
if {[llength $aresetn_sync_data] != 1} {
    error "fmu_func.sdc: expected one D pin of the axi_aresetn synchronizer, found [llength $aresetn_sync_data]"
}
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] -to $aresetn_sync_data [expr {2 * $clock_period}]

# The core-clock flop that closes the AXI4-Lite outputs through the block reset (u_reset,
# axi_outputs_open) changes only at the core edge after the block reset's second stage is set
# (L+2), after which clk_axi has no edge until the first one after release (E+3), and at E+3, a
# clk_axi edge (interface specification, section Resets). Each change at an output therefore has
# a whole clk_axi period before a clk_axi edge samples it, and its paths to the outputs are timed
# over one from the core edge that launches them, as the clk_axi flops' own; the hold check stays
# at that edge. The bench asserts at the ports that an output changes at a core edge that is not a
# clk_axi edge only where the next core edge is not one either
set outputs_open_flop {}
foreach cell [get_cells -hierarchical *axi_outputs_open*] {
    if {[regexp {^u_reset\\?[/._]axi_outputs_open} [get_full_name $cell]]} {
        lappend outputs_open_flop $cell
    }
}
if {[llength $outputs_open_flop] != 1} {
    error "[file tail [info script]]: expected one flop of u_reset axi_outputs_open, found [llength $outputs_open_flop]"
}
# Start from the flop's clock pin where the cell has one, so that the exception stays when the
# flow swaps the flop for a scan flop of the same name
set outputs_open_start $outputs_open_flop
foreach pin [get_pins -of_objects $outputs_open_flop] {
    if {[regexp {[/.]CLK$} [get_full_name $pin]]} {
        set outputs_open_start $pin
    }
}
set_multicycle_path -setup -start 2 -from $outputs_open_start -to $axi_outputs
set_multicycle_path -hold -start 1 -from $outputs_open_start -to $axi_outputs

# Divided clock phase
set_output_delay {*}$core_clock -max 570 $phase_output
set_output_delay {*}$core_clock -min 0 $phase_output

# Block reset
set_input_delay {*}$core_clock -max 510 $reset_input
set_input_delay {*}$core_clock -min 0 $reset_input

# Scan ports
set_input_delay {*}$core_clock -max 510 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 570 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
