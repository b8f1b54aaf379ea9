# Small picture of the placed cells and macros

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Size the picture by its height in pixels
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / double($::env(IMAGE_PIXELS))}]

# Hide the signal, clock and supply wiring and the fill cells, so that the logic cells, macros and
# pins show
save_image -resolution $resolution -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
puts "Images: wrote $::env(IMAGE_FILE)"
