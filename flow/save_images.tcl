# Pictures of a layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]
set prefix $::env(IMAGE_PREFIX)

# Show cells, macros, pins and the grid
save_image -resolution $resolution ${prefix}_layout.png
puts "Images: wrote ${prefix}_layout.png"

# Show the cells alone, without the grid
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} ${prefix}_cells.png
puts "Images: wrote ${prefix}_cells.png"

# Show the estimated congestion over the cells
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${prefix}_rudy.png
puts "Images: wrote ${prefix}_rudy.png"

# Show the global route's congestion, routed here afresh with the flow's layer adjustments
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] && [info exists ::env(ROUTE_CONGESTION)] && $::env(ROUTE_CONGESTION) } {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -allow_congestion
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} -display_option {Layers/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} ${prefix}_congestion.png
  puts "Images: wrote ${prefix}_congestion.png"
}
