source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow netlist_trace.tcl]
set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    puts "spares: FAIL, no design '$design'"
    exit 1
}

# every placed cell lies this close to the centre of a cluster, in um
set reach_limit 25.0
set beside_limit 20.0

# masters by kind. Repair may size a spare flop, which is not dont_touch, so any
# drive of the RVT scan flop is taken.
set kind_masters {
    inv   INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    oa22  OA22x2_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    dff   SDFHx*_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $design} message]} {
    puts "spares: FAIL, $design does not read: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set misses {}
proc miss {group text} {
    global misses
    dict lappend misses $group $text
}

proc placed {inst} {
    expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc microns {value} {
    global dbu
    format %.1f [expr {$value / $dbu}]
}

# spares by cluster and kind
set spares {}
set clusters {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_c(\d\d)_([a-z0-9]+)_(\d+)$} $name -> cluster kind number]} {
            miss kinds "$name does not follow spare_c<NN>_<kind>_<i>"
            continue
        }
        if {![dict exists $kind_masters $kind]} {
            miss kinds "$name is of unknown kind $kind"
            dict lappend clusters $cluster $inst
            continue
        }
        dict lappend clusters $cluster $inst
        if {![string match [dict get $kind_masters $kind] [$master getName]]} {
            miss kinds "$name is [$master getName], not [dict get $kind_masters $kind]"
            continue
        }
        dict lappend spares $kind $inst
        continue
    }
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[placed $inst]} { lappend logic $inst }
}
if {![dict size $clusters]} {
    puts "spares: FAIL, no spare cells in $design"
    exit 1
}

# On a layout after a metal-only ECO, the spares that its patch connects are in
# use. They keep every check of place, clock, scan enable and scan chain, but
# their inputs leave the tie nets and their outputs drive logic. Every other
# spare must still be free.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {[catch {open $::env(SPARES_USED)} handle]} {
        puts "spares: FAIL, no ECO patch '$::env(SPARES_USED)'"
        exit 1
    }
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*connect\s+(spare_[^/\s]+)/} $line -> name]} { dict set used $name 1 }
    }
    close $handle
    if {![dict size $used]} { miss used "the ECO patch $::env(SPARES_USED) connects no spare" }
    dict for {name value} $used {
        if {[$block findInst $name] eq "NULL"} { miss used "$name of the ECO patch is no cell of $design" }
    }
}
proc in_use {inst} {
    global used
    dict exists $used [$inst getName]
}

# cluster numbers run from 00 without a gap
set numbers [lsort -integer [lmap cluster [dict keys $clusters] { scan $cluster %d }]]
set missing {}
for {set number 0} {$number < [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} { lappend missing [format c%02d $number] }
}
if {[llength $missing]} { miss clusters "[join $missing {, }] missing below [format c%02d [lindex $numbers end]]" }

# cluster centres, the mean of their placed cells
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [dict get $clusters $cluster] {
        if {![placed $inst]} continue
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} { dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
}

# reach of the clusters
set worst_distance 0.0
set worst_cell ""
set worst_cluster ""
set beyond {}
if {![llength $logic]} { miss clusters "no placed standard cells" }
if {![dict size $centres]} { miss clusters "no cluster is placed" }
foreach inst $logic {
    lassign [center $inst] x y
    set nearest 1e30
    set nearest_cluster ""
    dict for {cluster centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $reach_limit * $dbu} { lappend beyond [list $nearest $inst $nearest_cluster] }
    if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_cell $inst
        set worst_cluster $nearest_cluster
    }
}
set worst_text ""
if {$worst_cell ne "" && [dict size $centres]} {
    set worst_text "[$worst_cell getName] is [microns $worst_distance] um from the nearest cluster (c$worst_cluster)"
    foreach entry [lsort -real -decreasing -index 0 $beyond] {
        lassign $entry distance inst cluster
        lassign [center $inst] x y
        miss distance "[$inst getName] at ([microns $x], [microns $y]) is [microns $distance] um from c$cluster"
    }
}

# tie nets
# an input is tied when its net is the one net of a tie cell of the same cluster
proc tie_fault {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "is open" }
    set drivers [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
    if {[llength [$net getBTerms]]} { return "is on [$net getName], which reaches a port" }
    if {[llength $drivers] != 1} { return "is on [$net getName] with [llength $drivers] drivers" }
    set tie [[lindex $drivers 0] getInst]
    if {![regexp "^spare_c${cluster}_tie(hi|lo)_\\d+\$" [$tie getName]]} {
        return "is driven by [$tie getName], not a tie cell of c$cluster"
    }
    if {[$net getName] ne "[$tie getName]_net"} { return "is on [$net getName], not [$tie getName]_net" }
    return ""
}

set gate_kinds {inv buf nand2 nor2 ao22 oa22 xor2 xnor2}
foreach kind $gate_kinds {
    if {![dict exists $spares $kind]} continue
    foreach inst [dict get $spares $kind] {
        if {[in_use $inst]} continue
        regexp {^spare_c(\d\d)_} [$inst getName] -> cluster
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set fault [tie_fault $iterm $cluster]
            if {$fault ne ""} { miss ties "[$inst getName]/[[$iterm getMTerm] getName] $fault" }
        }
    }
}
set flops [expr {[dict exists $spares dff] ? [dict get $spares dff] : {}}]
foreach inst $flops {
    if {[in_use $inst]} continue
    regexp {^spare_c(\d\d)_} [$inst getName] -> cluster
    set fault [tie_fault [$inst findITerm D] $cluster]
    if {$fault ne ""} { miss ties "[$inst getName]/D $fault" }
}

# flop clock, scan enable and scan input
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the port that a pin reaches back through repeaters, and clock gates where
# gates is set, with the count of inversions, or a reason
proc trace_back {iterm gates} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"] }
        set source [driver $net]
        if {$source eq ""} { return [list "" "[$net getName] has no driver"] }
        if {[string match *dbBTerm $source]} { return [list [$source getName] $inversions] }
        set inst [$source getInst]
        if {$gates && [string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[repeater $inst]} {
            set iterm [$inst findITerm A]
            incr inversions [inverter $inst]
        } else {
            return [list "" "[$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"]
        }
    }
    return [list "" "no port within 64 stages"]
}

set domains {}
foreach inst $flops {
    set name [$inst getName]
    regexp {^spare_c(\d\d)_} $name -> cluster

    lassign [trace_back [$inst findITerm CLK] 1] port detail
    if {$port in {clk hclk}} {
        dict set domains $cluster $port 1
    } elseif {$port ne ""} {
        miss flops "$name/CLK reaches port $port, not clk or hclk"
    } else {
        miss flops "$name/CLK is on no clock tree of clk or hclk ($detail)"
    }

    lassign [trace_back [$inst findITerm SE] 0] port detail
    if {$port eq ""} {
        miss flops "$name/SE is off the scan enable tree ($detail)"
    } elseif {$port ne "scan_en" || $detail % 2} {
        miss flops "$name/SE reaches $port through $detail inverters"
    }

    # the scan input comes from a scan flop or a scan input port
    set iterm [$inst findITerm SI]
    set source ""
    for {set step 0} {$step < 64 && $source eq ""} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { set source "open"; break }
        set driver [driver $net]
        if {$driver eq ""} { set source "undriven"; break }
        if {[string match *dbBTerm $driver]} {
            set source [expr {[string match scan_in* [$driver getName]] ? "ok" : "port [$driver getName]"}]
        } elseif {[[$driver getInst] findITerm SI] ne "NULL"} {
            set source "ok"
        } elseif {[repeater [$driver getInst]]} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            set source "from [[$driver getInst] getName]"
        }
    }
    if {$source ne "ok"} { miss flops "$name/SI is not on a scan chain ($source)" }
}
dict for {cluster ports} $domains {
    if {[dict size $ports] > 1} { miss flops "c$cluster has flops on [join [dict keys $ports] { and }]" }
}

# spare outputs
# A flop output may reach scan inputs and scan output ports only. Repair puts
# buffers and inverter pairs on the chains, and buffers the ports, so the
# search goes on through repeaters.
proc scan_only {net depth {others 0}} {
    if {$depth > 32} { return [list -1 "[$net getName] after 32 repeaters"] }
    set scan_loads 0
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return [list -1 "port [$bterm getName]"] }
        incr scan_loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            incr scan_loads
        } elseif {[repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [scan_only $output [expr {$depth + 1}] $others] deeper detail
            if {$deeper < 0} { return [list -1 $detail] }
            incr scan_loads $deeper
        } elseif {!$others} {
            return [list -1 "[$inst getName]/$pin"]
        }
    }
    list $scan_loads ""
}

foreach kind $gate_kinds {
    if {![dict exists $spares $kind]} continue
    foreach inst [dict get $spares $kind] {
        if {[in_use $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} { miss loads "[$inst getName]/Y drives $loads pins on [$net getName]" }
    }
}
foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        miss flops "[$inst getName]/QN is open, so the flop ends no scan chain"
        continue
    }
    # a flop in use keeps its place in the chain beside its new loads
    lassign [scan_only $net 0 [in_use $inst]] scan_loads detail
    if {$scan_loads < 0} {
        miss loads "[$inst getName]/QN reaches $detail"
    } elseif {$scan_loads == 0} {
        miss flops "[$inst getName]/QN feeds no scan input"
    }
}

# keep-out, macro halos and placement blockages
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
    [$die xMax] [$die yMax]]
set areas [list keep-out $keepout]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend areas "halo of [$inst getName]" \
        [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend areas "placement blockage at ([microns [$box xMin]], [microns [$box yMin]])" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {cluster members} $clusters {
    foreach inst $members {
        if {![placed $inst]} {
            miss placement "[$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        foreach {area rect} $areas {
            lassign $rect x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                miss placement "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is in the $area"
                break
            }
        }
    }
}

# a clk cluster beside each unit that the settings name
foreach {unit distance} $spare_clk_beside {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        if {[clock_port $inst] ne "clk"} continue
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        miss beside "$unit has no clk flip-flop"
        continue
    }
    set unit_x [expr {$sum_x / $count}]
    set unit_y [expr {$sum_y / $count}]
    set nearest 1e12
    set nearest_cluster -
    dict for {cluster centre} $centres {
        if {![dict exists $domains $cluster] || [dict keys [dict get $domains $cluster]] ne "clk"} continue
        lassign $centre x y
        set gap [expr {hypot($x - $unit_x, $y - $unit_y)}]
        if {$gap < $nearest} {
            set nearest $gap
            set nearest_cluster c$cluster
        }
    }
    if {$nearest > $beside_limit * $dbu} {
        miss beside [format "the nearest clk cluster to the clk flip-flops of %s, %s, is %.1f um from their centre, over %.1f um" \
            $unit $nearest_cluster [expr {$nearest / $dbu}] $beside_limit]
    } else {
        puts [format "clk cluster beside %s: %s, %.1f um from the centre of its clk flip-flops" $unit $nearest_cluster [expr {$nearest / $dbu}]]
    }
}

# table
puts [format "%-8s %8s %8s %6s %5s  %-6s %s" cluster "x um" "y um" cells used clock "free kinds"]
set used_total 0
foreach cluster [lsort [dict keys $clusters]] {
    set count {}
    set in_cluster 0
    foreach inst [dict get $clusters $cluster] {
        regexp {^spare_c\d\d_([a-z0-9]+)_} [$inst getName] -> kind
        if {[in_use $inst]} {
            incr in_cluster
            continue
        }
        dict incr count $kind
    }
    incr used_total $in_cluster
    set kinds [join [lmap kind [concat [dict keys $kind_masters] [dict keys $count]] {
        if {![dict exists $count $kind]} continue
        set text "$kind [dict get $count $kind]"
        dict unset count $kind
        set text
    }] {, }]
    set clock [expr {[dict exists $domains $cluster] ? [join [dict keys [dict get $domains $cluster]] +] : "-"}]
    if {[dict exists $centres $cluster]} {
        lassign [dict get $centres $cluster] x y
        set x [microns $x]
        set y [microns $y]
    } else {
        set x -
        set y -
    }
    puts [format "c%-7s %8s %8s %6d %5d  %-6s %s" $cluster $x $y [llength [dict get $clusters $cluster]] $in_cluster $clock $kinds]
}
set totals [join [lmap kind [dict keys $kind_masters] {
    if {![dict exists $spares $kind]} continue
    string cat $kind " " [llength [dict get $spares $kind]]
}] {, }]
set cell_count [tcl::mathop::+ {*}[lmap {cluster members} $clusters { llength $members }]]
puts "spares by kind: $totals"
if {$worst_text ne ""} { puts "farthest cell: $worst_text" }

# verdict
set labels [list \
    kinds "spare cells of unknown name, kind or master" \
    distance "cells farther than $reach_limit um from every cluster centre" \
    ties "spare inputs off the tie nets of their cluster" \
    flops "spare flop pins off their clock, scan enable or scan chain" \
    loads "spare outputs with loads beyond a scan chain" \
    placement "spares unplaced or in the keep-out, a macro halo or a placement blockage" \
    used "names of the ECO patch"]
foreach group {kinds clusters distance beside ties flops loads placement used} {
    if {![dict exists $misses $group]} continue
    set entries [dict get $misses $group]
    if {[dict exists $labels $group]} {
        puts "spares: FAIL, $group: [llength $entries] [dict get $labels $group]"
        foreach entry [lrange $entries 0 9] { puts "    $entry" }
        if {[llength $entries] > 10} { puts "    and [expr {[llength $entries] - 10}] more" }
    } else {
        foreach entry $entries { puts "spares: FAIL, $group: $entry" }
    }
}
if {[dict size $misses]} { exit 1 }
puts [format "spares: PASS, %d clusters, %d cells (%s), %d in use and %d free, farthest cell %.1f um from a cluster centre" \
    [dict size $clusters] $cell_count $totals $used_total [expr {$cell_count - $used_total}] [expr {$worst_distance / $dbu}]]
