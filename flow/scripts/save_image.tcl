# Layout picture

read_db $::env(FLOW_DESIGN)

# Draw cells, macros, pins and blockages without the supply mesh
gui::show {
    foreach layer {M2 M3 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / $::env(FLOW_IMAGE_HEIGHT)}] $::env(FLOW_IMAGE)
} false
puts "save_image: wrote $::env(FLOW_IMAGE)"
