source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(CHECK_DESIGN)
set lef_file $::env(CHECK_LEF)
set view_cell $::env(VIEW_CELL)
foreach file [list $design $lef_file] {
    if {![file exists $file]} {
        puts "abstract: FAIL, no $file"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
    [$die xMax] [$die yMax]]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# rectangles are lists {x0 y0 x1 y1} in database units
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    list $x0 $y0 $x1 $y1
}

# the parts of a rectangle outside another, at most four
proc subtract {a b} {
    set common [overlap $a $b]
    if {![llength $common]} { return [list $a] }
    lassign $a ax0 ay0 ax1 ay1
    lassign $common cx0 cy0 cx1 cy1
    set parts {}
    if {$ay0 < $cy0} { lappend parts [list $ax0 $ay0 $ax1 $cy0] }
    if {$cy1 < $ay1} { lappend parts [list $ax0 $cy1 $ax1 $ay1] }
    if {$ax0 < $cx0} { lappend parts [list $ax0 $cy0 $cx0 $cy1] }
    if {$cx1 < $ax1} { lappend parts [list $cx1 $cy0 $ax1 $cy1] }
    return $parts
}

# what is left of the rectangles once the covering ones are taken away
proc uncovered {rects covers} {
    foreach cover $covers {
        set left {}
        foreach rect $rects { lappend left {*}[subtract $rect $cover] }
        set rects $left
    }
    return $rects
}

proc microns {rect} {
    global dbu
    join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] " "
}

# block shapes inside the keep-out, as layer, rectangle and owner
set shapes {}
proc add_rect {layer x0 y0 x1 y1 owner} {
    global shapes keepout
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1 || $layer eq "NULL"} return
    lappend shapes [list [$layer getName] [overlap [list $x0 $y0 $x1 $y1] $keepout] $owner]
}

proc add_shape {layer box owner} {
    add_rect $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
}

# A routed net is held as paths of points on a layer, with vias and patches
# between. Each segment is drawn at the layer's width, with half of it beyond
# each end. A patch's four offsets follow its opcode in the wire's data, because
# the decoder's own getRect cannot be called from Tcl.
proc decode_wire {wire owner} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set point {}
            } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set next [$decoder getPoint]
                if {[llength $next] > 2} { set next [lrange $next 0 1] }
                if {[llength $point] && $layer ne "NULL"} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $point xa ya
                    lassign $next xb yb
                    add_rect $layer [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
                        [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}] $owner
                }
                set point $next
            } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $point x y
                foreach box [$via getBoxes] {
                    add_rect [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] "$owner via"
                }
                set layer [$decoder getLayer]
            } $::odb::dbWireDecoder_RECT {
                lassign $point x y
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx0 dy0 dx1 dy1
                add_rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] "$owner patch"
            }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![llength [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]]} continue
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach master_box $boxes {
        set rect [$master_box getBox]
        $transform apply $rect
        add_shape [$master_box getTechLayer] $rect "cell [$inst getName]"
    }
    lappend shapes [list cell [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] "cell [$inst getName]"]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [$box getTechLayer] $box "[$net getName] strap"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                add_rect [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                    [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}] "[$net getName] via"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { decode_wire $wire "[$net getName] wire" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { add_shape [$box getTechLayer] $box "pin [$bterm getName]" }
    }
}
foreach fill [$block getFills] {
    set rect [odb::Rect]
    $fill getRect $rect
    add_shape [$fill getTechLayer] $rect "fill"
}

# the abstract: its size, pins and obstructions by layer. Every line of the
# macro must be understood, so that a shape in another form fails the check.
# Shapes are moved by the macro's origin into the layout's coordinates, so an
# origin given after the first shape is not understood.
set handle [open $lef_file]
set text [read $handle]
close $handle
set section ""
set macros {}
set foreign ""
set size {}
set unparsed {}
set obstruction [dict create]
set pin_shapes [dict create]
set pin_count 0
set shapes_read {}
set origin [list [$die xMin] [$die yMin]]
set layer ""
set number {(-?[0-9.]+)}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> macro]} { lappend macros $macro; set section macro; continue }
    if {$section eq ""} continue
    if {[regexp "^SIZE $number BY $number ;$" $line -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        continue
    }
    if {$section eq "macro" && [regexp "^ORIGIN $number $number ;$" $line -> origin_x origin_y] && ![llength $shapes_read]} {
        set origin [list [expr {[$die xMin] + round($origin_x * $dbu)}] [expr {[$die yMin] + round($origin_y * $dbu)}]]
        continue
    }
    if {[regexp {^PIN (\S+)$} $line -> pin_name]} { set section pin; incr pin_count; continue }
    if {$line eq "OBS"} { set section obs; set layer ""; continue }
    if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
    if {[regexp "^RECT +$number +$number +$number +$number +;$" $line -> x0 y0 x1 y1]} {
        lassign $origin origin_x origin_y
        set rect [lmap value [list $x0 $y0 $x1 $y1] offset [list $origin_x $origin_y $origin_x $origin_y] {
            expr {round($value * $dbu) + $offset}
        }]
        if {$section eq "obs" && $layer ne ""} {
            dict lappend obstruction $layer $rect
            lappend shapes_read [list obstruction $layer $rect]
        } elseif {$section eq "pin" && $layer ne ""} {
            dict lappend pin_shapes $layer $rect
            lappend shapes_read [list "pin $pin_name" $layer $rect]
        } else {
            lappend unparsed $line
        }
        continue
    }
    if {$section eq "obs" && $line eq "END"} { set section macro; continue }
    if {$section eq "pin" && [regexp {^END \S+$} $line]} { set section macro; set layer ""; continue }
    if {$section eq "pin" && [regexp {^(DIRECTION|USE|SHAPE|CLASS) \S+ ;$|^PORT$|^END$} $line]} continue
    if {$section eq "macro" && [regexp {^FOREIGN (\S+) } $line -> foreign]} continue
    if {$section eq "macro" && [regexp {^(CLASS|SYMMETRY|SITE) |^END } $line]} continue
    if {$section eq "macro" && [regexp {^END LIBRARY$} $line]} break
    if {$line eq ""} continue
    lappend unparsed $line
}

set faults {}
if {$macros ne [list $view_cell] || $foreign ne $view_cell} {
    lappend faults "macro [join $macros {, }] of GDS cell $foreign, where the views name $view_cell"
}
if {[llength $unparsed]} { lappend faults "[llength $unparsed] lines not understood, the first '[lindex $unparsed 0]'" }
if {$size ne [list [$die dx] [$die dy]]} { lappend faults "size [join $size { by }] is not the outline's [$die dx] by [$die dy]" }
set bterms [llength [$block getBTerms]]
if {$pin_count != $bterms} { lappend faults "$pin_count pins for $bterms ports" }

# 1. every pin and obstruction lies inside the outline
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach shape $shapes_read {
    lassign $shape owner layer rect
    lassign $rect x0 y0 x1 y1
    set past {}
    foreach side {west south east north} overhang [list [expr {[$die xMin] - $x0}] [expr {[$die yMin] - $y0}] \
            [expr {$x1 - [$die xMax]}] [expr {$y1 - [$die yMax]}]] {
        if {$overhang > 0} { lappend past [format "%.3f um past the %s edge" [expr {double($overhang) / $dbu}] $side] }
    }
    if {[llength $past]} { lappend faults "$owner on $layer at [microns $rect] lies [join $past { and }]" }
}

# 2. nothing obstructs the keep-out on M1 to M7
foreach layer $keepout_layers {
    set rects [expr {[dict exists $obstruction $layer] ? [dict get $obstruction $layer] : {}}]
    foreach rect $rects {
        set inside [overlap $rect $keepout]
        if {[llength $inside]} { lappend faults "keep-out obstructed on $layer by [microns $inside]" }
    }
}

# 3. the rest of the outline is obstructed on M1 to M7
set rest [subtract $outline $keepout]
foreach layer $keepout_layers {
    set rects [expr {[dict exists $obstruction $layer] ? [dict get $obstruction $layer] : {}}]
    foreach rect [uncovered $rest $rects] { lappend faults "outline left open on $layer at [microns $rect]" }
}

# 4. every block shape inside the keep-out is obstructed or a pin on its layer.
# A cut is covered where both metals that it joins are, and a cell's outline
# stands for its implant and well layers, which the abstract does not list.
set cut_layers [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
        dict set cut_layers [$layer getName] [list [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]]
    }
}
proc covers {layer} {
    global obstruction pin_shapes
    set rects {}
    foreach table [list $obstruction $pin_shapes] {
        if {[dict exists $table $layer]} { lappend rects {*}[dict get $table $layer] }
    }
    return $rects
}
set counts [dict create]
foreach shape $shapes {
    lassign $shape layer rect owner
    dict incr counts $layer
    if {$layer eq "cell"} {
        lappend faults "$owner inside the keep-out"
        continue
    }
    set layers [expr {[dict exists $cut_layers $layer] ? [dict get $cut_layers $layer] : [list $layer]}]
    foreach metal $layers {
        if {[llength [uncovered [list $rect] [covers $metal]]]} {
            lappend faults "$owner on $layer at [microns $rect] left unobstructed on $metal"
            break
        }
    }
}

set found [join [lmap {layer count} $counts { format "%s %d" $layer $count }] ", "]
if {$found eq ""} { set found none }
if {[llength $faults]} {
    puts [format "abstract: FAIL, %s, %d faults (keep-out %s um)" [file tail $lef_file] [llength $faults] [microns $keepout]]
    foreach fault [lrange $faults 0 19] { puts "    $fault" }
    if {[llength $faults] > 20} { puts "    and [expr {[llength $faults] - 20}] more" }
    puts "    block shapes inside the keep-out: $found"
    exit 1
}
puts [format "abstract: PASS, %s keeps its %d shapes inside the outline, leaves the keep-out (%s um) open on M1 to M7 and obstructs the rest of the outline there, block shapes inside it (%s) all obstructed or pins, layout %s" \
    [file tail $lef_file] [llength $shapes_read] [microns $keepout] $found [file tail $design]]
