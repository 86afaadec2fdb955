# ==============================================================
# final_image.tcl  Small picture of the routed layout
# ==============================================================

read_db build/final/didgeridoo_ru.odb

# Drawn inside the GUI, which opens off screen and closes when done: cells,
# macros and the clock nets' wires in the first picture, every signal
# wire below M8 in the second.
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    save_image -resolution 0.4 build/final/layout.png

    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution 0.4 build/final/layout_routing.png
}

gui::show draw false
