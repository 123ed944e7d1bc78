# -----------------------------------------------------------------------------
# picture.tcl
# Close view of the ECO's cells at the register port
# -----------------------------------------------------------------------------
# Run by openroad on the ECO's final DEF.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # The function's cells are highlighted, the new flop among them.
    select -type Inst -name eco_* -highlight 0
    select -type Inst -name u_register_port.filter_off_q* -highlight 0
    save_image -area $::env(PICTURE_AREA) -resolution 0.02 $::env(IMAGE)
}

gui::show draw_picture false
