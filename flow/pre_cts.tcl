# Before the clock tree

source [file join [file dirname [info script]] repair_settings.tcl]

# Estimate clock wires as M5, where the tree is routed, in place of the platform's mean of all layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
puts "Clock tree: clock wires estimated as $::env(CLOCK_WIRE_LAYER)"

# Route clock nets on the upper layers only
set_routing_layers -clock $::env(CLOCK_LAYERS)
