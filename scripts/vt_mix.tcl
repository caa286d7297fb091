source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(CHECK_DESIGN)
set slvt_limit [expr {[info exists ::env(VT_SLVT_MAX)] ? $::env(VT_SLVT_MAX) : 35}]
set rvt_limit [expr {[info exists ::env(VT_RVT_MIN)] ? $::env(VT_RVT_MIN) : 30}]
if {![file exists $design]} {
    puts "Vt mix: FAIL, no design '$design'"
    exit 1
}

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
switch -glob -- $design {
    *.def { read_def $design }
    *.odb { read_db $design }
    default {
        read_verilog $design
        link_design $top
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells by flavor, with fill, taps, decaps and macros aside
foreach flavor {SLVT LVT RVT other} {
    set cells($flavor) 0
    set area($flavor) 0.0
}
set aside 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr aside
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { set flavor SLVT }
        {_ASAP7_75t_L$} { set flavor LVT }
        {_ASAP7_75t_R$} { set flavor RVT }
        default {
            set flavor other
            if {[lsearch -exact $others $name] < 0} { lappend others $name }
        }
    }
    incr cells($flavor)
    set area($flavor) [expr {$area($flavor) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [expr {$cells(SLVT) + $cells(LVT) + $cells(RVT) + $cells(other)}]
if {$total == 0} {
    puts "Vt mix: FAIL, no standard cells in [file tail $design]"
    exit 1
}

puts [format "%-6s %8s %8s %10s" flavor cells share "area um2"]
foreach flavor {SLVT LVT RVT other} {
    set share($flavor) [expr {100.0 * $cells($flavor) / $total}]
    puts [format "%-6s %8d %7.1f%% %10.1f" $flavor $cells($flavor) $share($flavor) $area($flavor)]
}
puts [format "%-6s %8d %8s   (%d fill, tap, decap and macro instances aside)" total $total "" $aside]

set failures {}
if {$share(SLVT) > $slvt_limit} { lappend failures [format "SLVT %.1f%% over %s%%" $share(SLVT) $slvt_limit] }
if {$share(RVT) < $rvt_limit} { lappend failures [format "RVT %.1f%% under %s%%" $share(RVT) $rvt_limit] }
if {$cells(other) > 0} { lappend failures "$cells(other) cells of no flavor ([join [lrange $others 0 4] {, }])" }

set context "$total cells of [file tail $design]"
if {[llength $failures]} {
    puts "Vt mix: FAIL, [join $failures {, }] ($context)"
    exit 1
}
puts [format "Vt mix: PASS, SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%) (%s)" \
    $share(SLVT) $slvt_limit $share(RVT) $rvt_limit $context]
