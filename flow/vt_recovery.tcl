# the outline's settings name the corners that recovery loads
source [file join [file dirname [info script]] settings.tcl]
set timing_corners $recovery_corners
source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)

read_db $build/5_1_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# the last extraction holds, since a swap keeps every pin where it was. A new
# one here would drop the router's patches from the database.
foreach corner $timing_corners {
    read_spef -corner $corner $build/5_1_eco.spef
}
read_constraints_on_wires

# leakage of the standard cells at tt, in mW
proc cell_leakage {} {
    global macro_masters timing_corners
    if {"tt" ni $timing_corners} { return "not read" }
    set total 0.0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $macro_masters} continue
        set total [expr {$total + [lindex [sta::instance_power $cell tt] 2]}]
    }
    format "%.4f mW" [expr {$total * 1e3}]
}

proc figures {} {
    format "setup at ss %.1f ps, hold at ff %.1f ps, leakage at tt %s, %s" \
        [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [cell_leakage] [vt_mix_text]
}

# worst setup slack through a cell, at its outputs
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[sta::is_clock $pin]} { return -1e9 }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# cells of the given flavours with twice the setup margin to spare, by slack from
# the most; the port buffers stay as placement left them
proc candidates {flavors refused} {
    global recovery_setup_margin
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![counted_cell $master] || [cell_flavor [$master getName]] ni $flavors} continue
        if {[dict exists $refused [$inst getName]] || [$inst isDoNotTouch]} continue
        set slack [cell_slack $inst]
        if {$slack > 2 * $recovery_setup_margin} { lappend found [list $inst $slack] }
    }
    lsort -real -decreasing -index 1 $found
}

# setup and hold keep their margins, or stay where they start if that is lower
set setup_floor [expr {min($recovery_setup_margin, [sta::worst_slack -max -scene ss])}]
set hold_floor [expr {min($recovery_hold_margin, [sta::worst_slack -min -scene ff])}]

proc timing_holds {} {
    global setup_floor hold_floor
    expr {[sta::worst_slack -max -scene ss] >= $setup_floor && [sta::worst_slack -min -scene ff] >= $hold_floor}
}

# swaps up to count cells to the flavour, a round at a time. A round that breaks
# timing gives back its swapped cells on the failing paths, and these are not
# tried again.
proc recover {flavors flavor count} {
    global recovery_round setup_floor recovery_path_margin
    set refused {}
    set swapped 0
    while {$swapped < $count} {
        set round {}
        foreach entry [lrange [candidates $flavors $refused] 0 [expr {min($count - $swapped, $recovery_round) - 1}]] {
            set inst [lindex $entry 0]
            set target [twin [$inst getMaster] $flavor]
            if {$target eq ""} {
                dict set refused [$inst getName] 1
                continue
            }
            lappend round [list $inst [$inst getMaster]]
            $inst swapMaster $target
        }
        if {![llength $round]} break

        # A swapped cell gives back its flavour where it leaves a path through it
        # under recovery_path_margin, whatever the worst slack, because the
        # flow's reading and sign-off's differ by a few ps path by path.
        if {$recovery_path_margin > 0} {
            set kept {}
            foreach entry $round {
                lassign $entry inst original
                if {[cell_slack $inst] < $recovery_path_margin} {
                    $inst swapMaster $original
                    dict set refused [$inst getName] 1
                } else {
                    lappend kept $entry
                }
            }
            set round $kept
        }
        while {![timing_holds] && [llength $round]} {
            set kept {}
            set returned 0
            foreach entry $round {
                lassign $entry inst original
                if {[cell_slack $inst] < $setup_floor} {
                    $inst swapMaster $original
                    dict set refused [$inst getName] 1
                    incr returned
                } else {
                    lappend kept $entry
                }
            }
            set round $kept
            if {!$returned} {
                foreach entry $round {
                    lassign $entry inst original
                    $inst swapMaster $original
                    dict set refused [$inst getName] 1
                }
                set round {}
            }
        }
        incr swapped [llength $round]
        puts [format "round: %d cells to %s, %d in all, setup at ss %.1f ps, hold at ff %.1f ps" \
            [llength $round] $flavor $swapped [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
    }
    return $swapped
}

set lines [list "before: [figures]"]
puts [lindex $lines 0]

# SLVT down to its ceiling, then RVT up to its floor
lassign [vt_mix] total rvt lvt slvt
set excess [expr {$slvt - int(floor($slvt_ceiling * $total))}]
if {$excess > 0} {
    lappend lines "SLVT to LVT: [recover {SL} L $excess] cells"
}

# SLVT cells go to RVT first, because each of them saves most leakage
foreach flavors {SL L} {
    lassign [vt_mix] total rvt lvt slvt
    set shortfall [expr {int(ceil(($rvt_floor + $recovery_cushion) * $total)) - $rvt}]
    if {$shortfall > 0} {
        lappend lines "[dict get {SL SLVT L LVT} $flavors] to RVT: [recover $flavors R $shortfall] cells"
    }
}

lappend lines "after: [figures]"
lassign [vt_mix] total rvt lvt slvt
if {$rvt < $rvt_floor * $total || $slvt > $slvt_ceiling * $total} {
    lappend lines "the threshold voltage mix is not met"
}

set report [open $build/5_2_vt.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

write_db $build/5_2_vt.odb
