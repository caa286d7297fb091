set corners {ss}
set sdc_file ""
source [file join [file dirname [info script]] read_design.tcl]
set failures {}

# constraints that match nothing
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/flow.sdc"}]
set log [file join [file dirname $design] check_placed_sdc.log]
sta::redirect_file_begin $log
set read_failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
if {$read_failed} { lappend failures "$sdc does not read: $message" }
set handle [open $log]
set unmatched 0
foreach line [split [read $handle] "\n"] {
    if {[regexp -nocase {not found|matches nothing|no .* matched} $line]} {
        puts "unmatched: $line"
        incr unmatched
    }
}
close $handle
if {$unmatched} { lappend failures "$unmatched constraint lines of $sdc match nothing" }

# unconstrained endpoints
set log [file join [file dirname $design] check_placed_setup.log]
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set handle [open $log]
set report [string trim [read $handle]]
close $handle
if {$report ne ""} {
    puts $report
    lappend failures "unconstrained endpoints"
}

# macros: inside the core, on the manufacturing grid, no overlap
set grid 1
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 20} { lappend failures "[expr {[llength $boxes] / 2}] macros, not 10" }

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "placed check: failed"
    exit 1
}
puts "placed check: passed"
