# Timing repair behind the clock tree

source [file join [file dirname [info script]] repair_settings.tcl]

# Read the constraints again, so that port delays follow the mean clock arrival of the tree.
# The functional constraints become mode func, which keeps the slow and fast scenes of the session
set ::clock_tree_built 1
set_mode func
source $::env(FLOW_CONSTRAINTS)

# Time scan shift as a mode of its own at both corners. Its ports count from clk and every register
# behind the divider's gate is clocked on each edge, so its hold paths differ from those of func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(SHIFT_CONSTRAINTS)
set_mode func
puts "Clock tree: scenes [lmap scene [get_scenes] { $scene name }] of modes func and shift"

# Estimate the wires
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold in every scene of both modes
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize what the repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Report each scene
foreach scene [get_scenes] {
  puts "Clock tree: scene [$scene name]"
  report_checks -path_delay min_max -scenes [$scene name] -group_path_count 1 -format end
}
