# Layout picture of the placed design

read_db $::env(PICTURE_ODB)

# Show cells, macros, pins and the power straps, without signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::fit
save_image -width 1600 $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
