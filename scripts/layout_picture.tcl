source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the M5 and M6 straps, without the M8 and M9 mesh that would hide them
proc draw {file} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M5 M6} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.2 $file
}

# the picture needs the viewer, which runs the drawing and returns.
gui::show [list draw $::env(PICTURE_PNG)] false
