source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the M5 and M6 straps, without the M8 and M9 mesh that would hide them.
# A routed layout shows its signal wires instead, without supplies and fill, at a coarser
# scale in um per pixel.
set routed [info exists ::env(PICTURE_ROUTED)]
set layers [expr {$routed ? {M2 M3 M4 M5 M6 M7} : {M5 M6}}]
set resolution [expr {$routed ? 0.4 : 0.2}]

proc draw {file} {
    global layers resolution routed
    gui::set_display_controls "Layers/*" visible false
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    if {$routed} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $file
}

# the picture needs the viewer, which runs the drawing and returns.
gui::show [list draw $::env(PICTURE_PNG)] false
