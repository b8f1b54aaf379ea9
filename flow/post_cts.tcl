# Timing repair behind the clock tree

# Read the constraints again, so that port delays follow the mean clock arrival of the tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
puts "Clock tree: constraints read again from [file tail $::env(FLOW_CONSTRAINTS)]"
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize what the repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
