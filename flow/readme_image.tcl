# Small picture of the placed cells and macros

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Size the picture by its height in pixels
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / double($::env(IMAGE_PIXELS))}]

# Hide the signal and clock wiring, so that cells, macros, straps and pins show
save_image -resolution $resolution -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_FILE)
puts "Images: wrote $::env(IMAGE_FILE)"
