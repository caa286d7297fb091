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

    # The leakage of each cell is weighted by the workload activity that
    # sign-off's power check simulated on the layout its run judged. That run
    # must name the layout with the hash it has now.
    set run [expr {[info exists ::env(CHECK_ACTIVITY_RUN)] ? $::env(CHECK_ACTIVITY_RUN) : ""}]
    set layout [expr {[info exists ::env(CHECK_ACTIVITY_LAYOUT)] ? $::env(CHECK_ACTIVITY_LAYOUT) : $design}]
    set activity $run/activity/activity.tcl
    if {$run eq "" || ![file exists $activity]} {
        puts "leakage: FAIL, no workload activity ([expr {$run eq "" ? "no sign-off run named" : "no $activity"}])"
        exit 1
    }
    set recorded ""
    if {[file exists $run/report.json] && [file exists $layout]} {
        set handle [open $run/report.json]
        set text [read $handle]
        close $handle
        set key "\"$layout\": \""
        set at [string first $key $text]
        if {$at >= 0} { set recorded [string range $text [expr {$at + [string length $key]}] [expr {$at + [string length $key] + 63}]] }
    }
    if {![file exists $layout] || $recorded ne [lindex [exec sha256sum $layout] 0]} {
        puts "leakage: FAIL, the workload activity of $run is not of $layout as it is now"
        exit 1
    }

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
    lassign [dict get $figures activity_pins] annotated pins
    set same [expr {[file normalize $design] eq [file normalize $layout]}]
    set source "$activity, the workload of sign-off run $run on [file tail $layout]"
    if {!$same} { append source ", applied to [file tail $design] by pin name" }
    puts [format "%-34s %s" activity $source]
    puts [format "%-34s %s" "pins with workload activity" "$annotated of $pins"]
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
    set summary [format "%.3f uW standard-cell leakage at TT, setup %+.1f ps at SS, hold %+.1f ps at FF (%s mode, %s, %s, workload activity of %s)" \
        $cell_leakage [dict get $figures setup] [dict get $figures hold] [dict get $figures mode] [dict get $figures clocks] $reading $run]
    if {$cell_leakage <= 0.0} {
        puts "leakage: FAIL, no leakage figure ($summary)"
        exit 1
    }

    # A design other than the run's own takes its activity by instance and pin
    # name, which holds only where every pin finds its own.
    set reasons {}
    if {[dict get $figures setup] < 0.0 || [dict get $figures hold] < 0.0} { lappend reasons "slack missed" }
    if {$pins == 0 || $annotated < $pins} { lappend reasons "[expr {$pins - $annotated}] of $pins pins without workload activity" }
    if {[llength $reasons]} {
        puts "leakage: FAIL, $summary; [join $reasons {, }]"
        exit 1
    }
    puts "leakage: PASS, $summary"
    exit 0
}

# One corner, in functional mode. TT reads no constraints, as sign-off's power
# check reads none, because the mode's clocks would take the place of the
# workload activity on every clock pin, the gated ones included.
set corner $::env(CHECK_CORNER)
set corners [list $corner]
set sdc_file [expr {$corner eq "tt" ? "" : [file join [file dirname [info script]] .. constraints func.sdc]}]

# At TT the SRAMs take the power view that sign-off's power check wrote beside
# the activity. Its read data is combinational from the clock, so the workload
# activity holds on the SRAM outputs. The kit's view leaves those and their
# 3,600 loads at the default activity.
set run $::env(CHECK_ACTIVITY_RUN)
if {$corner eq "tt"} {
    set ::env(CHECK_MACRO_LIBERTY) [lsort [glob -nocomplain $run/power/macro*.lib]]
    if {![llength $::env(CHECK_MACRO_LIBERTY)]} {
        puts "leakage: FAIL, no SRAM power view in $run/power"
        exit 1
    }
}
source [file join [file dirname [info script]] read_design.tcl]
set own [expr {[info exists ::env(CHECK_SPEF)] ? "SPEF [file tail $::env(CHECK_SPEF)]" : "extracted"}]
if {$parasitics in [list extracted $own]} {
    set parasitics "extracted from [file tail $design]"
}
if {$sdc_file ne ""} {
    puts "figure mode [file rootname [file tail $sdc_file]]"
    puts "figure constraints constraints/[file tail $sdc_file]"
    puts "figure clocks [expr {[llength $untreed] ? "ideal clocks" : "propagated clocks"}]"
}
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
        namespace eval ::so {}
        source $run/activity/activity.tcl
        set pins 0
        set annotated 0
        foreach cell [get_cells *] {
            if {[$cell liberty_cell] eq "NULL"} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
                incr pins
                if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
            }
        }
        puts "figure activity_pins $annotated $pins"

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
