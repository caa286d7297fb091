set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/work"}]
set design $::env(CHECK_DESIGN)
set stem [file rootname [file tail $design]]
file mkdir $work

# Each corner is read in a session of its own, as sign-off does, because the
# constraints choose the reference pin of the port budgets over every corner
# loaded, which moves the slack at each.
if {![info exists ::env(CHECK_CORNER)]} {
    set session [expr {[info exists ::env(OPENROAD_CHECK)] ? $::env(OPENROAD_CHECK) : "openroad -threads 2 -exit -no_init -no_splash"}]

    # The first session extracts the layout into the work folder and the others
    # read that file, so a SPEF left beside the design by the flow is never read.
    # That SPEF holds about 9% more net capacitance than sign-off's extraction.
    set ::env(CHECK_SPEF) $work/$stem.spef
    file delete $::env(CHECK_SPEF)

    set figures [dict create]
    foreach corner {tt ss ff} {
        set ::env(CHECK_CORNER) $corner
        set log $work/${stem}_$corner.log
        set failed [catch {exec {*}$session [info script] > $log 2>@1} message]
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

    set readings [lsort -unique [lmap corner {tt ss ff} { dict get $figures parasitics_$corner }]]
    if {[llength $readings] != 1} {
        puts "leakage: FAIL, the corners read different parasitics ([join $readings {; }])"
        exit 1
    }
    set parasitics [lindex $readings 0]
    puts [format "%-34s %s" mode [dict get $figures mode]]
    puts [format "%-34s %s" constraints [dict get $figures constraints]]
    puts [format "%-34s %s" clocks [dict get $figures clocks]]
    puts [format "%-34s %s" parasitics $parasitics]

    set cell_leakage [expr {[dict get $figures cells] * 1e6}]
    puts [format "%-34s %12s" figure value]
    puts [format "%-34s %10.3f uW" "standard-cell leakage at TT" $cell_leakage]
    foreach flavor {SLVT LVT RVT} {
        puts [format "%-34s %10.3f uW" "  of which $flavor" [expr {[dict get $figures $flavor] * 1e6}]]
    }
    puts [format "%-34s %10.3f uW" "SRAM leakage at TT, aside" [expr {[dict get $figures macros] * 1e6}]]
    puts [format "%-34s %9.1f ps" "worst setup slack at SS" [dict get $figures setup]]
    puts [format "%-34s %9.1f ps" "worst hold slack at FF" [dict get $figures hold]]

    set reading [expr {[string match "extracted from *" $parasitics] ? "parasitics $parasitics" : "$parasitics, [file tail $design]"}]
    set summary [format "%.3f uW standard-cell leakage at TT, setup %+.1f ps at SS, hold %+.1f ps at FF (%s mode, %s, %s)" \
        $cell_leakage [dict get $figures setup] [dict get $figures hold] [dict get $figures mode] [dict get $figures clocks] $reading]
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

# one corner, in functional mode
set corner $::env(CHECK_CORNER)
set corners [list $corner]
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] read_design.tcl]
set own [expr {[info exists ::env(CHECK_SPEF)] ? "SPEF [file tail $::env(CHECK_SPEF)]" : "extracted"}]
if {$parasitics in [list extracted $own]} {
    set parasitics "extracted from [file tail $design]"
}
puts "figure mode [file rootname [file tail $sdc_file]]"
puts "figure constraints constraints/[file tail $sdc_file]"
puts "figure clocks [expr {[llength $untreed] ? "ideal clocks" : "propagated clocks"}]"
puts "figure parasitics_$corner $parasitics"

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
                {^(FILLER|TAPCELL|DECAP)} { continue }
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
