# Cloquet-MQE layout picture

read_db $::env(RESULTS_DIR)/$::env(MQE_IMAGE_DB)

# Show cells, macros, blockages and pins, without the supply grid
proc picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution $::mqe_image_resolution $::env(MQE_IMAGE)
}

# Choose the scale
# MQE_IMAGE_RESOLUTION gives um per pixel, for a picture small enough to commit.
set ::mqe_image_resolution 0.1
if {[info exists ::env(MQE_IMAGE_RESOLUTION)]} {
    set ::mqe_image_resolution $::env(MQE_IMAGE_RESOLUTION)
}

# The picture needs the GUI's renderer, which runs offscreen here
gui::show picture false
puts "mqe: picture in $::env(MQE_IMAGE)"
