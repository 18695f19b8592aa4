# Layout picture of a placed level

read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

# Show cells and pins, not the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

save_image -area [list 0 0 $width $height] -resolution [expr { $width / $::env(IMAGE_WIDTH) }] \
  $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
