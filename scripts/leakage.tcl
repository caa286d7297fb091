set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/work"}]
set design $::env(CHECK_DESIGN)
set stem [file rootname [file tail $design]]
file mkdir $work

# Each corner is read in a session of its own, as sign-off does, because the
# constraints choose the reference pin of the port budgets over every corner
# loaded, which moves the slack at each.
if {![info exists ::env(CHECK_CORNER)]} {
    set figures [dict create]
    foreach corner {tt ss ff} {
        set ::env(CHECK_CORNER) $corner
        set log $work/${stem}_$corner.log
        set failed [catch {exec openroad -threads 2 -exit -no_init -no_splash [info script] > $log 2>@1} message]
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^figure (\S+) (.+)$} $line -> key value]} { dict set figures $key $value }
        }
        close $handle
        if {$failed && ![dict exists $figures $corner]} {
            puts "leakage: FAIL, the $corner session did not finish ($log)"
            exit 1
        }
    }
    unset ::env(CHECK_CORNER)

    set cell_leakage [expr {[dict get $figures cells] * 1e6}]
    puts [format "%-34s %12s" figure value]
    puts [format "%-34s %10.3f uW" "standard-cell leakage at TT" $cell_leakage]
    foreach flavor {SLVT LVT RVT} {
        puts [format "%-34s %10.3f uW" "  of which $flavor" [expr {[dict get $figures $flavor] * 1e6}]]
    }
    puts [format "%-34s %10.3f uW" "SRAM leakage at TT, aside" [expr {[dict get $figures macros] * 1e6}]]
    puts [format "%-34s %9.1f ps" "worst setup slack at SS" [dict get $figures setup]]
    puts [format "%-34s %9.1f ps" "worst hold slack at FF" [dict get $figures hold]]

    set summary [format "%.3f uW standard-cell leakage at TT, setup %+.1f ps at SS, hold %+.1f ps at FF (%s, %s, %s)" \
        $cell_leakage [dict get $figures setup] [dict get $figures hold] [dict get $figures clocks] \
        [dict get $figures parasitics] [file tail $design]]
    if {$cell_leakage <= 0.0} {
        puts "leakage: FAIL, no leakage figure ($summary)"
        exit 1
    }
    if {[dict get $figures setup] < 0.0 || [dict get $figures hold] < 0.0} {
        puts "leakage: FAIL, $summary"
        exit 1
    }
    puts "leakage: PASS, $summary"
    exit 0
}

# one corner
set corner $::env(CHECK_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] read_design.tcl]
puts "figure clocks [expr {[llength $untreed] ? "ideal clocks" : "propagated clocks"}]"
puts "figure parasitics $parasitics"

switch -- $corner {
    ss {
        puts "figure setup [sta::worst_slack -max]"
        report_checks -path_delay max -format full_clock_expanded > $work/${stem}_setup_ss.rpt
    }
    ff {
        puts "figure hold [sta::worst_slack -min]"
        report_checks -path_delay min -format full_clock_expanded > $work/${stem}_hold_ff.rpt
    }
    tt {
        # design_power gives internal, switching, leakage and total power for
        # the design, then for its sequential, combinational, clock, macro and
        # pad groups
        set typical [sta::cmd_scene]
        set groups [sta::design_power $typical]
        puts "figure cells [expr {[lindex $groups 6] + [lindex $groups 10] + [lindex $groups 14]}]"
        puts "figure macros [lindex $groups 18]"

        foreach flavor {SLVT LVT RVT} { set leakage($flavor) 0.0 }
        foreach cell [get_cells *] {
            switch -regexp -- [get_property $cell ref_name] {
                {_ASAP7_75t_SL$} { set flavor SLVT }
                {_ASAP7_75t_L$} { set flavor LVT }
                {_ASAP7_75t_R$} { set flavor RVT }
                default { continue }
            }
            set leakage($flavor) [expr {$leakage($flavor) + [lindex [sta::instance_power $cell $typical] 2]}]
        }
        foreach flavor {SLVT LVT RVT} { puts "figure $flavor $leakage($flavor)" }
    }
}
puts "figure $corner done"
