# Picture settings
gui::clear_highlights -1
gui::clear_selections
gui::fit

# Show cells, macros, signal wires and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Fit the picture to about 1,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_FILE)
