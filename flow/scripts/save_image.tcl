# Layout pictures

read_db $::env(FLOW_DESIGN)
set ::picture [file rootname $::env(FLOW_IMAGE)]

# Draw the cells, then a small placement density map
gui::show {
    foreach layer {M2 M3 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1600 $::picture.png
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 640 ${::picture}_density.png
} false
puts "save_image: wrote $::picture.png and ${::picture}_density.png"
