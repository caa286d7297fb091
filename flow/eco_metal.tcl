source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

read_db $start
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc figures {} {
    format "setup at ss %.1f ps, total %.1f ps, hold at ff %.1f ps, total %.1f ps, slew %d, capacitance %d" \
        [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
        [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc net_name {net} {
    expr {$net in {NULL ""} ? "(none)" : [$net getName]}
}

# worst setup and hold slack at the pins that drive a net
proc net_slack {net} {
    set setup INF
    set hold INF
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

proc slack_text {value} {
    expr {$value > 1e29 ? "unconstrained" : [format "%.1f ps" $value]}
}

# the signed-off parasitics give the slack before the change
set spef [file rootname $start].spef
if {![file exists $spef]} {
    puts "ERROR no parasitics $spef beside the start database"
    exit 1
}
read_parasitics $spef
read_constraints_on_wires
set lines [list "start: $start" "patch: $patch" "before: [figures]"]

# every cell as it stands, to show afterwards that none was placed, moved or resized
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# spares and their state in the start database, with the masters of the flow
# settings. Repair may size a spare flop, which is not dont_touch, so any drive
# of its master is taken.
set spare_masters [dict create tiehi $spare_tie_high tielo $spare_tie_low]
foreach {kind master count} $spare_mix {
    dict set spare_masters $kind [expr {$kind eq "dff" ? [regsub {x\d+_} $master {x*_}] : $master}]
}

proc spare_kind {inst} {
    global spare_masters
    if {![regexp {^spare_c(\d\d)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} { return "" }
    if {![dict exists $spare_masters $kind]} { return "" }
    return $kind
}

proc on_tie_net {iterm} {
    regexp {^spare_c(\d\d)_} [[$iterm getInst] getName] -> cluster
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp "^spare_c${cluster}_tie(hi|lo)_\\d+_net\$" [$net getName]]}
}

# a gate is free while every input is tied within its cluster and its output
# drives nothing; a flip-flop while its D is tied
proc spare_free {inst} {
    set kind [spare_kind $inst]
    if {$kind eq "dff"} { return [on_tie_net [$inst findITerm D]] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_tie_net $iterm]} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
        }
    }
    return 1
}

set free_spares {}
foreach inst [$block getInsts] {
    set kind [spare_kind $inst]
    if {$kind ni {"" tiehi tielo} && [spare_free $inst]} { dict set free_spares [$inst getName] $kind }
}
lappend lines "free spares: [dict size $free_spares]"

# patch
set refusals {}
set changes {}
set touched {}
set created {}
set slack_before {}

proc refuse {text} {
    global refusals where
    lappend refusals "$where: $text"
}

proc find_iterm {text} {
    global block
    set split [string last / $text]
    set inst [$block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$split < 1 || $inst eq "NULL"} {
        refuse "no cell for pin $text"
        return ""
    }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        refuse "cell [$inst getName] has no pin [string range $text [expr {$split + 1}] end]"
        return ""
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        refuse "$text is a supply pin"
        return ""
    }
    return $iterm
}

proc find_signal_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        refuse "no net $name"
        return ""
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        refuse "net $name is a supply"
        return ""
    }
    return $net
}

proc touch {net} {
    global touched slack_before
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $slack_before $name]} { dict set slack_before $name [net_slack $net] }
    dict set touched $name $net
}

# dont_touch is cleared for the edit alone, since spares and their tie nets
# carry it and keep it afterwards
proc rewire {iterm net} {
    global changes
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    touch $old
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne ""} {
        touch $net
        $iterm connect $net
    }
    foreach object $held { $object setDoNotTouch 1 }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend changes "$pin: [net_name $old] -> [net_name $net]"
}

set_routing_layers -signal $eco_signal_layers
global_route -start_incremental

set handle [open $patch]
set text [read $handle]
close $handle
set number 0
foreach line [split $text "\n"] {
    incr number
    set where "[file tail $patch]:$number"
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        net {
            if {[llength $arguments] != 1} {
                refuse "net takes one name"
            } elseif {[$block findNet [lindex $arguments 0]] ne "NULL"} {
                refuse "net [lindex $arguments 0] exists already"
            } else {
                set net [odb::dbNet_create $block [lindex $arguments 0]]
                dict set created [$net getName] $net
                touch $net
                lappend changes "new net [$net getName]"
            }
        }
        connect {
            if {[llength $arguments] != 2} {
                refuse "connect takes a pin and a net"
                continue
            }
            lassign $arguments pin_name net_name
            set iterm [find_iterm $pin_name]
            set net [find_signal_net $net_name]
            if {$iterm eq "" || $net eq ""} continue
            set inst [$iterm getInst]
            set kind [spare_kind $inst]
            set pin [[$iterm getMTerm] getName]
            if {$kind eq ""} {
                refuse "[$inst getName] is not a spare; an input of another cell changes nets only with move"
            } elseif {$kind in {tiehi tielo}} {
                refuse "tie cell [$inst getName] keeps its net; move the input onto that net instead"
            } elseif {![dict exists $free_spares [$inst getName]]} {
                refuse "spare [$inst getName] is already in use"
            } elseif {![string match [dict get $spare_masters $kind] [[$inst getMaster] getName]]} {
                refuse "spare [$inst getName] is a [[$inst getMaster] getName], not a $kind spare"
            } elseif {$kind eq "dff" && $pin ne "D"} {
                refuse "only D of a spare flip-flop is connected, the rest is on the clock tree and the scan chain"
            } else {
                rewire $iterm $net
            }
        }
        move {
            if {[llength $arguments] != 2} {
                refuse "move takes a pin and a net"
                continue
            }
            lassign $arguments pin_name net_name
            set iterm [find_iterm $pin_name]
            set net [find_signal_net $net_name]
            if {$iterm eq "" || $net eq ""} continue
            set inst [$iterm getInst]
            if {[spare_kind $inst] ne ""} {
                refuse "[$inst getName] is a spare, whose pins are connected with connect"
            } elseif {![$iterm isInputSignal]} {
                refuse "$pin_name is not an input; an output comes off its net with disconnect"
            } elseif {[$iterm getNet] eq "NULL"} {
                refuse "$pin_name is on no net"
            } elseif {[$iterm getNet] eq $net} {
                refuse "$pin_name is on $net_name already"
            } else {
                rewire $iterm $net
            }
        }
        disconnect {
            if {[llength $arguments] != 1} {
                refuse "disconnect takes one pin"
                continue
            }
            set iterm [find_iterm [lindex $arguments 0]]
            if {$iterm eq ""} continue
            if {![$iterm isOutputSignal]} {
                refuse "[lindex $arguments 0] is not an output; an input is never left open, move it instead"
            } elseif {[$iterm getNet] eq "NULL"} {
                refuse "[lindex $arguments 0] is on no net"
            } else {
                rewire $iterm ""
            }
        }
        default {
            refuse "unknown command [lindex $words 0]"
        }
    }
}
set where [file tail $patch]
if {![llength $changes] && ![llength $refusals]} { refuse "the patch holds no change" }

# every net that the patch touched has exactly one driver once it has loads
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { refuse "net $name has $drivers drivers" }
    if {$loads > 0 && $drivers == 0} { refuse "net $name has loads but no driver" }
    if {[dict exists $created $name] && $drivers + $loads == 0} { refuse "new net $name has no pins" }
}

if {[llength $refusals]} {
    foreach text $refusals { puts "ERROR refused $text" }
    puts "ERROR the patch is refused, nothing is written"
    exit 1
}

# nets that the patch left without pins, such as a spare's free output net,
# go. Wires of the others are taken out and routed anew.
set removed {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        lappend removed $name
        dict unset touched $name
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# the stage places, moves and resizes nothing, fill included
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set placed 0
set moved 0
set resized 0
set gone 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr placed
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { incr gone }
}

lappend lines {*}$changes
lappend lines "nets routed anew: [dict size $touched] ([join [dict keys $touched] {, }])"
if {[llength $removed]} { lappend lines "nets removed: [join $removed {, }]" }
lappend lines "cells placed $placed, moved $moved, resized $resized, removed $gone"
lappend lines "router violations: $violations"

proc write_report {} {
    global build lines
    set report [open $build/6_eco.rpt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
}

if {$placed || $moved || $resized || $gone} {
    write_report
    puts "ERROR the change placed, moved, resized or removed cells, nothing is written"
    exit 1
}

# final views, written before extraction as in the other stages
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_parasitics $build/6_final.spef
read_constraints_on_wires
lappend lines "after: [figures]"

# slack at the drivers of each touched net, tie nets aside
dict for {name net} $touched {
    lassign [net_slack $net] setup hold
    if {$setup > 1e29 && $hold > 1e29} continue
    if {[dict exists $created $name]} {
        lappend lines "net $name (new): setup [slack_text $setup], hold [slack_text $hold]"
    } else {
        lassign [dict get $slack_before $name] setup_before hold_before
        lappend lines "net $name: setup [slack_text $setup_before] -> [slack_text $setup], hold [slack_text $hold_before] -> [slack_text $hold]"
    }
}
lappend lines [vt_mix_text]
write_report
report_checks -path_delay max -scene ss -format full_clock_expanded > $build/6_final_setup.rpt
report_checks -path_delay min -scene ff -format full_clock_expanded > $build/6_final_hold.rpt
