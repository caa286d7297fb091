# A session that has no layout yet, such as the abstract check's test, reads
# the cells and the DEF of CHECK_DESIGN itself.
if {![info exists block]} {
    source [file join [file dirname [info script]] settings.tcl]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(CHECK_DESIGN)
    set block [ord::get_db_block]
}

# The writer obstructs every occupied layer over the whole outline. Its
# obstructions are cut back to leave the keep-out open on every layer below M8,
# signal and implant layers alike, so that the chip can place and route its
# monitor there.
set lef $::env(VIEW_LEF)
set view_cell $::env(VIEW_CELL)
write_abstract_lef -bloat_occupied_layers $lef

set dbu [$block getDefUnits]
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]

# The writer takes the bounding box of every shape, which reaches past the die
# where the rails on its south and north edges and the strap ends and via
# stacks landing on them overhang it. Obstructions are clipped to the die,
# because no shape of a macro may lie outside its size.
proc clip {rect} {
    global die
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, [$die xMin])}]
    set y0 [expr {max($y0, [$die yMin])}]
    set x1 [expr {min($x1, [$die xMax])}]
    set y1 [expr {min($y1, [$die yMax])}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    list $x0 $y0 $x1 $y1
}

proc microns {values} {
    global dbu
    join [lmap value $values { format %.3f [expr {double($value) / $dbu}] }] " "
}

set handle [open $lef]
set text [read $handle]
close $handle
set head {}
set tail {}
set obstructions [dict create]
set part head
foreach line [split $text "\n"] {
    if {$part eq "head" && [string trim $line] eq "OBS"} {
        set part obs
        continue
    }
    if {$part eq "obs"} {
        set line [string trim $line]
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
        if {[regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) +;$} $line -> x0 y0 x1 y1]} {
            set rect [clip [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
            if {[llength $rect]} { dict lappend obstructions $layer $rect }
            continue
        }
        if {$line ne "END"} { error "abstract: unexpected line '$line' in the writer's obstructions" }
        set part tail
        continue
    }
    lappend $part $line
}
if {$part ne "tail"} { error "abstract: the writer gave no obstructions" }

# the macro and its GDS cell take the views' name
set renamed 0
foreach part {head tail} {
    set $part [lmap line [set $part] {
        if {[regexp {^( *)(MACRO|FOREIGN|END) (\S+)(.*)$} $line -> indent keyword name rest] && $name eq [$block getName]} {
            set line "$indent$keyword $view_cell$rest"
            incr renamed
        }
        set line
    }]
}
if {$renamed != 3} { error "abstract: $renamed of the writer's MACRO, FOREIGN and END lines name [$block getName], where 3 were expected" }

set cut {}
dict for {layer rects} $obstructions {
    if {$layer in {M8 M9}} continue
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 <= $keepout_x || $y1 <= $keepout_y} {
            lappend kept $rect
            continue
        }
        if {$y0 < $keepout_y} { lappend kept [list $x0 $y0 $x1 $keepout_y] }
        if {$x0 < $keepout_x} { lappend kept [list $x0 [expr {max($y0, $keepout_y)}] $keepout_x $y1] }
    }
    dict set cut $layer $kept
}

# M8 and M9 carry only the supply mesh. The top reaches the M9 pins and may cross
# the block on either layer between the straps, so M8 is obstructed only where
# a strap runs, the two straps across the keep-out included, and M9 only by its
# pins.
set m8 {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set rect [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {[llength $rect]} { lappend m8 $rect }
        }
    }
}
dict set cut M8 [lsort -unique $m8]

set lines $head
lappend lines "  OBS"
dict for {layer rects} $cut {
    if {![llength $rects]} continue
    lappend lines "    LAYER $layer ;"
    foreach rect $rects { lappend lines "     RECT  [microns $rect] ;" }
}
lappend lines "  END" {*}$tail
set handle [open $lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts [format "abstract: keep-out %s um left open on %s, %d M8 strap obstructions" \
    [microns [list $keepout_x $keepout_y [$die xMax] [$die yMax]]] [join [dict keys [dict remove $cut M8]] ", "] [llength $m8]]
