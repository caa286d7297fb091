source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the floorplan view shows macros, cells, the keep-out and the pins, with labels and
# without wires or supplies. PICTURE_ROUTED draws the signal wires instead, at a
# coarser scale in um per pixel. The viewer leaves out cells lower than a pixel, so
# the floorplan view keeps the 0.27 um row at one pixel.
set routed [info exists ::env(PICTURE_ROUTED)]
set resolution [expr {$routed ? 0.4 : 0.27}]

# PICTURE_HEATMAP=rudy draws the estimated congestion in place of the cells
set heatmap [expr {[info exists ::env(PICTURE_HEATMAP)] ? $::env(PICTURE_HEATMAP) : ""}]
if {$heatmap ni {"" rudy}} {
    error "layout picture: PICTURE_HEATMAP must be rudy, not $heatmap"
}

# stacked labels, one line of a 10 point font apart
proc stacked_label {x y anchor color lines} {
    global resolution
    set pitch [expr {14 * $resolution}]
    set y [expr {$y + ([llength $lines] - 1) * $pitch / 2}]
    foreach line $lines {
        gui::add_label $x $y $line $anchor $color 10
        set y [expr {$y - $pitch}]
    }
}

proc draw_routed {file} {
    global resolution
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # the nets of an ECO, highlighted over the rest
    if {[info exists ::env(PICTURE_NETS)]} {
        select -type Net -name $::env(PICTURE_NETS) -highlight 1
    }
    save_image -resolution $resolution $file
}

proc draw_floorplan {file} {
    global resolution heatmap row_bank_pattern acc_bank_pattern west_ports east_ports signal_layers clock_layers
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_left [expr {[$die xMin] / $dbu}]
    set die_bottom [expr {[$die yMin] / $dbu}]
    set die_right [expr {[$die xMax] / $dbu}]
    set die_top [expr {[$die yMax] / $dbu}]

    # M4 fills the macros and M4 to M7 hold the pins and the keep-out obstructions.
    # Pins hide with their nets, so only the wires are switched off.
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/Segments" visible false
    gui::set_display_controls "Shape Types/Routing/Vias" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # estimated congestion over the placement's routing layers, on a fixed scale
    # of 0 to 100 % so that the pictures of different layouts compare. The map is
    # opaque, because over the black background a translucent one no longer
    # matches its legend.
    if {$heatmap eq "rudy"} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_heatmap RUDY DisplayMin 0
        gui::set_heatmap RUDY DisplayMax 100
        gui::set_heatmap RUDY Alpha 255
        gui::set_heatmap RUDY ShowLegend 1
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }

    # macros
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {[regexp $row_bank_pattern $name -> bank]} {
            stacked_label $x $y center black [list row "bank $bank"]
        } elseif {[regexp $acc_bank_pattern $name -> bank]} {
            stacked_label $x $y center black [list accumulator "bank $bank"]
        } else {
            stacked_label $x $y center black [list $name]
        }
    }

    # keep-out, one label for the obstructions of all layers
    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict set keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach corners [dict keys $keepouts] {
        lassign $corners left bottom right top
        set x [expr {($left + $right) / 2 / $dbu}]
        set y [expr {($bottom + $top) / 2 / $dbu}]
        set size [format "%g x %g um" [expr {($right - $left) / $dbu}] [expr {($top - $bottom) / $dbu}]]
        stacked_label $x $y center white [list keep-out $size]
    }

    # spare cell clusters, highlighted, with their index beside them
    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    if {[dict size $clusters]} {
        select -type Inst -name spare_c* -highlight 1
    }
    dict for {cluster points} $clusters {
        set xs [lmap {x y} $points { set x }]
        set ys [lmap {x y} $points { set y }]
        set x [expr {[tcl::mathfunc::max {*}$xs] + 1.0}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        gui::add_label $x $y [scan $cluster %d] "left center" yellow 7
    }

    # pin groups, labelled outside their edge
    set margin 5.0
    foreach {pattern lines} [list $west_ports {projection stream} $east_ports {voxel stream} s_ahb_* AHB-Lite] {
        set left inf
        set bottom inf
        set right -inf
        set top -inf
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set box [$bterm getBBox]
            set left [expr {min($left, [$box xMin] / $dbu)}]
            set bottom [expr {min($bottom, [$box yMin] / $dbu)}]
            set right [expr {max($right, [$box xMax] / $dbu)}]
            set top [expr {max($top, [$box yMax] / $dbu)}]
        }
        if {$left == inf} continue
        set x [expr {($left + $right) / 2}]
        set y [expr {($bottom + $top) / 2}]
        if {$left <= $die_left} {
            stacked_label [expr {$die_left - $margin}] $y "right center" white $lines
        } elseif {$right >= $die_right} {
            stacked_label [expr {$die_right + $margin}] $y "left center" white $lines
        } elseif {$bottom <= $die_bottom} {
            stacked_label $x [expr {$die_bottom - $margin}] "top center" white [list [join $lines]]
        } else {
            stacked_label $x [expr {$die_top + $margin}] "bottom center" white [list [join $lines]]
        }
    }

    # room for the pin labels beside the die, and east of them for the legend
    # of a heat map, which the viewer draws in the top right corner
    set side 25.0
    set east [expr {$heatmap eq "rudy" ? 62.0 : $side}]
    set area [list [expr {$die_left - $side}] [expr {$die_bottom - 10}] \
        [expr {$die_right + $east}] [expr {$die_top + 4}]]
    save_image -resolution $resolution -area $area $file
}

# the picture needs the viewer, which runs the drawing and returns.
set draw [expr {$routed ? "draw_routed" : "draw_floorplan"}]
gui::show [list $draw $::env(PICTURE_PNG)] false
