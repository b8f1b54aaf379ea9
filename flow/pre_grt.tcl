# Before global routing

source [file join [file dirname [info script]] repair_settings.tcl]

# Keep room for pin access on M2 and M3, and let the upper layers, which carry no pins, take more
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global route: layer adjustments $::env(GRT_LAYER_ADJUSTMENTS)"

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_routing_layers -clock $::env(CLOCK_LAYERS)
