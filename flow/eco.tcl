source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_propagated_clock [all_clocks]
bar_cells $dont_use_cells

set block [ord::get_db_block]

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc misses {} {
    global eco_hold_target eco_setup_target
    list [expr {[sta::worst_slack -max -scene ss] < $eco_setup_target}] [expr {[sta::worst_slack -min -scene ff] < $eco_hold_target}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc figures {} {
    format "setup at ss %.1f ps, total %.1f ps, hold at ff %.1f ps, total %.1f ps, slew %d, capacitance %d" \
        [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
        [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# the routing stage's extraction, because extraction here would drop the
# router's patches from the database
read_parasitics $build/5_route.spef
read_constraints_on_wires

# Late clock branches
# After routing no repair rebuilds a clock branch, so a clock buffer or gate
# whose every register arrives more than clock_late_routed_span after the mean
# register at ss takes its LVT twin ahead of the repairs. The tree stage swaps
# buffers alone (see cts.tcl). A swap keeps every pin where it was, and
# recovery never swaps a clock cell back.
set clock_swaps {}
if {$clock_late_routed_span > 0} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals [list $pin $arrival] }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set earliest_below [dict create]
    foreach entry $arrivals {
        lassign $entry pin arrival
        set inst [clock_driver [$block findITerm [get_full_name $pin]]]
        while {$inst ne ""} {
            set master [[$inst getMaster] getName]
            if {![string match BUF*_R $master] && ![string match ICG*_R $master]} break
            set name [$inst getName]
            if {![dict exists $earliest_below $name] || $arrival < [dict get $earliest_below $name]} {
                dict set earliest_below $name $arrival
            }
            set inst [clock_driver [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
        }
    }
    dict for {name earliest} $earliest_below {
        if {$earliest <= $mean + $clock_late_routed_span} continue
        set inst [$block findInst $name]
        set target [twin [$inst getMaster] L]
        if {$target eq ""} continue
        $inst swapMaster $target
        lappend clock_swaps $name
    }
    puts [format "late clock branches: mean register at ss %.1f ps, %d cells to LVT: %s" \
        $mean [llength $clock_swaps] [join $clock_swaps {, }]]
}

set lines [list "late clock branches in LVT: [llength $clock_swaps]" "before: [figures]"]

if {[misses] eq {0 0 0 0}} {
    lappend lines "nothing to mend"
    write_db $build/5_1_eco.odb
    write_def $build/5_1_eco.def
    # the copy takes the date of its making, or make would take it as stale
    file copy -force $build/5_route.spef $build/5_1_eco.spef
    file mtime $build/5_1_eco.spef [clock seconds]
} else {
    # cells, places and connections before the edits
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set net_pins {}
    foreach net [$block getNets] {
        dict set net_pins [$net getName] [llength [$net getITerms]]
    }

    # edits
    remove_fillers
    global_route -start_incremental
    # each repair runs only where its check fails, since hold repair also pads
    # the ends that meet hold narrowly
    lassign [misses] setup_missed hold_missed slews capacitances
    if {$slews || $capacitances} { repair_design }
    if {$setup_missed} { repair_timing -setup -setup_margin $eco_setup_target }
    if {$hold_missed} { repair_hold $eco_hold_target }

    # only new and resized cells move in legalization
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
                && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }

    # wires of every net whose pins changed are taken out and routed anew
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
            dict set rerouted $name $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $build/5_1_eco_congestion.rpt
    lappend lines "cells added or resized: [llength $changed], nets routed anew: [dict size $rerouted]"

    detailed_route -output_drc $build/5_1_eco_drc.rpt -verbose 1
    lappend lines "router violations: [detailed_route_num_drvs]"
    filler_placement $fill_cells
    global_connect
    check_placement
    write_db $build/5_1_eco.odb
    write_def $build/5_1_eco.def

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_1_eco.spef
    read_parasitics $build/5_1_eco.spef
    read_constraints_on_wires
    lappend lines "after: [figures]"
}
lappend lines [vt_mix_text]
set report [open $build/5_1_eco.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
