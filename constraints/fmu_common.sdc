# Shared timing settings

# Ports by interface
set rast_inputs [get_ports -filter "direction == input" rast_*]
set rast_outputs [get_ports -filter "direction == output" rast_*]
set disp_inputs [get_ports -filter "direction == input" disp_*]
set disp_outputs [get_ports -filter "direction == output" disp_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output && name != axi_phase" axi_*]
set phase_output [get_ports axi_phase]
set reset_input [get_ports rst_n]
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]

# Uncertainty on every clock
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros, whose Liberty has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Read the helper that finds the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
