set corner $::env(VIEW_CORNER)
set corners [list $corner]
set sdc_file [file join [file dirname [info script]] .. constraints views.sdc]
source [file join [file dirname [info script]] .. scripts read_design.tcl]

write_timing_model -library_name bp_slice_[string toupper $corner] $::env(VIEW_LIB)
if {![info exists ::env(VIEW_LEF)]} { exit 0 }

# abstract: every signal layer is obstructed over the whole outline, which the
# block fills. The keep-out's own obstructions are written out as well, so that
# the square shows in the abstract.
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef

set dbu [$block getDefUnits]
proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}
set extra {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend extra [[$box getTechLayer] getName] [microns $box]
}

# M8 and M9 carry only the supply mesh. The top reaches the M9 pins and may cross
# the block on either layer between the straps, so M8 is obstructed only where
# a strap runs and M9 only by its pins.
set m8 {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend m8 [microns $box]
        }
    }
}
dict set extra M8 [lsort -unique $m8]

set handle [open $lef]
set text [read $handle]
close $handle
set lines {}
set layer ""
set in_obs 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$layer in {M8 M9}} continue
    }
    if {$in_obs && [string trim $line] eq "END"} {
        dict for {name boxes} $extra {
            lappend lines "    LAYER $name ;"
            foreach box $boxes { lappend lines "     RECT  [join $box { }] ;" }
        }
        set in_obs 0
        set layer ""
    }
    if {$in_obs && $layer in {M8 M9} && [string match "*RECT*" $line]} continue
    lappend lines $line
}
set handle [open $lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "abstract: [llength [dict get $extra M8]] M8 strap obstructions, keep-out on [llength [dict keys [dict remove $extra M8]]] layers"
