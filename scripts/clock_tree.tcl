set corners ss
source [file join [file dirname [info script]] read_design.tcl]
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350}]
set skew_target [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 40}]

if {[llength $untreed]} {
    puts "clock tree: FAIL, [file tail $design] is from before the clock tree ([join $untreed {, }])"
    exit 1
}

# The tree is measured without the derates of the constraints, which are a
# margin of the timing check and not a property of the tree.
unset_timing_derate

puts [format "%-6s %9s %9s %9s %9s %9s %9s" clock registers "mean ps" "max ps" "min ps" "skew ps" "SRAM ps"]
set failures {}
set figures {}
foreach clock {clk hclk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend failures "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $arrival
        } else {
            lappend flops $arrival
        }
    }
    if {![llength $flops]} {
        lappend failures "$clock: no registers"
        continue
    }
    set sorted [lsort -real $flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set latest [lindex $sorted end]
    set earliest [lindex $sorted 0]
    set skew [expr {$latest - $earliest}]
    set sram_mean [expr {[llength $srams] ? [format %.1f [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]] : "-"}]
    puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %9s" $clock [llength $flops] $mean $latest $earliest $skew $sram_mean]

    if {$latest > $insertion_target} { lappend failures [format "%s insertion %.1f ps over %s" $clock $latest $insertion_target] }
    if {$skew > $skew_target} { lappend failures [format "%s skew %.1f ps over %s" $clock $skew $skew_target] }
    lappend figures [format "%s %.0f/%.0f ps mean/max, skew %.0f ps" $clock $mean $latest $skew]
}

set context "targets $insertion_target and $skew_target ps at SS, $parasitics, [file tail $design]"
if {[llength $failures]} {
    puts "clock tree: FAIL, [join $failures {, }] ($context)"
    exit 1
}
puts "clock tree: PASS, [join $figures {; }] ($context)"
