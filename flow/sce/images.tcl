# Picture of a saved stage of the top, for runs/

source flow/sce/views.tcl

set stage $::env(FLOW_PICTURE_STAGE)
set picture [file normalize $::env(FLOW_PICTURE)]
read_db $out_dir/$stage.odb

# Cells, macros, pins and blockages. Supply and signal wiring is left out,
# since the M8 and M9 mesh covers the whole die.
proc take_picture {} {
    global picture
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution 0.45 $picture
}
gui::show take_picture false
