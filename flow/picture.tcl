# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed design
# -----------------------------------------------------------------------------
# Run by openroad, which reads the DEF that the layout stages write.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# Display controls exist only inside the viewer, so the drawing runs there.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Instances/*" visible false

    # A routed picture leaves out the grid and the fill, which hide the cells.
    if {[info exists ::env(PICTURE_LAYERS)]} {
        gui::set_display_controls "Layers/*" visible false
        foreach layer $::env(PICTURE_LAYERS) {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    # Cells whose names match are highlighted, such as the spare cells, and
    # listed nets in a second colour, such as an ECO's.
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
    }
    if {[info exists ::env(PICTURE_NETS)]} {
        foreach name $::env(PICTURE_NETS) {
            select -type Net -name $name -highlight 1
        }
    }
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -resolution 0.02 $::env(IMAGE)
    } else {
        save_image -resolution 0.25 $::env(IMAGE)
    }
}

gui::show draw_picture false
