set mode $::env(VIEW_MODE)
set output $::env(VIEW_SDC)
set view_cell $::env(VIEW_CELL)
set corners [list $::env(VIEW_CORNER)]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set sdc_file [file join $constraints $mode.sdc]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register of the shift mode untimed. The
# view holds the scan enable pin of each flip-flop at 1 instead of the port, so
# that the clock gates pass the clock. This is done as the mode's constraints
# are read, before the port budgets measure the mean clock arrival, so that the
# budgets count from the same set of clocked registers as sign-off's, which
# times the gated registers in this mode too. The port's budget is given
# against both clocks, but it stays high for the whole shift, so it has no
# crossing. VIEW_SHIFT_BUDGETS=port, for the views check's own test only,
# measures the budgets with the port held and moves the case afterwards, as
# release 1.2's first views did, so that they count from other registers.
set budgets_at_port [expr {[info exists ::env(VIEW_SHIFT_BUDGETS)] && $::env(VIEW_SHIFT_BUDGETS) eq "port"}]
if {$mode eq "shift" && !$budgets_at_port} {
    rename set_case_analysis ::views_port_case_analysis
    proc set_case_analysis {value objects} {
        set others {}
        foreach object $objects {
            if {[get_full_name $object] ne "scan_en"} {
                lappend others $object
                continue
            }
            set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input"]
            set scan_enables [lsearch -all -inline -glob [lmap pin $inputs { get_full_name $pin }] */SE]
            if {![llength $scan_enables]} {
                puts "FAIL no scan flip-flop holds an SE pin"
                exit 1
            }
            ::views_port_case_analysis $value [get_pins $scan_enables]
            incr ::scan_enable_cases
        }
        if {[llength $others]} { ::views_port_case_analysis $value $others }
    }
    set ::scan_enable_cases 0
}
source [file join [file dirname [info script]] .. scripts read_design.tcl]

if {!$::clock_tree_built} {
    puts "FAIL [file tail $design] has no clock tree: [join $untreed {, }]"
    exit 1
}

if {$mode eq "shift" && $budgets_at_port} {
    unset_case_analysis [get_ports scan_en]
    set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input"]
    set_case_analysis 1 [get_pins [lsearch -all -inline -glob [lmap pin $inputs { get_full_name $pin }] */SE]]
} elseif {$mode eq "shift"} {
    rename set_case_analysis {}
    rename ::views_port_case_analysis set_case_analysis
    if {$::scan_enable_cases != 1} {
        puts "FAIL the shift constraints set the case of scan_en $::scan_enable_cases times, where the view expects once"
        exit 1
    }
}
if {$mode eq "shift"} {
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# the constraints as the timer holds them, with every helper resolved: port
# delays as numbers from the reference pins that the budgets chose
set body_file $output.body
write_sdc -no_timestamp $body_file
set handle [open $body_file]
set body [read $handle]
close $handle
file delete $body_file
if {![regsub -line "^current_design [$block getName]\$" $body "current_design $view_cell" body]} {
    puts "FAIL the written constraints name no current design [$block getName]"
    exit 1
}

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
if {![llength $references]} {
    puts "FAIL no port delay counts from a register clock pin"
    exit 1
}

# reasons of the exceptions and of the mode's case analysis, from the sources
proc comments {file} {
    set handle [open $file]
    set lines [lmap line [split [read $handle] "\n"] { expr {[string match "#*" $line] ? $line : [continue]} }]
    close $handle
    return $lines
}
set handle [open $sdc_file]
set sources [read $handle]
close $handle
set reasons [comments $sdc_file]
foreach file {resets.sdc crossings.sdc} {
    if {[string match "*$file*" $sources]} { lappend reasons {*}[comments [file join $constraints $file]] }
}

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} { append commit " with uncommitted changes" }

set handle [open $output w]
puts $handle "# $view_cell, $mode mode, [string toupper [lindex $corners 0]] corner, for the routed layout [file tail $design] of commit $commit"
puts $handle "# written by flow/views_sdc.tcl from constraints/$mode.sdc; times in ps, loads in fF"
puts $handle "#"
puts $handle "# Port budgets count from the register clock pin whose arrival lies nearest the"
puts $handle "# mean arrival of its clock at this corner, so they follow the tree's latency:"
foreach reference $references { puts $handle "#   $reference" }
puts $handle "#"
if {$mode eq "shift"} {
    puts $handle "# The tester holds scan_en high while it shifts. The case analysis is set on"
    puts $handle "# the scan enable pin of every flip-flop, not on the port, because OpenSTA"
    puts $handle "# passes no clock edge through a clock gate whose test enable is held at 1."
    puts $handle "# It was set so before the port budgets were measured, so that they count"
    puts $handle "# from the same clocked registers as in sign-off's timing of this mode."
    puts $handle "# scan_en does not change during the shift, so it has no crossing."
    puts $handle "#"
}
foreach line $reasons { puts $handle $line }
puts $handle ""
puts -nonewline $handle $body
close $handle

puts "view sdc: $mode at [lindex $corners 0], [llength [regexp -all -inline {\nset_input_delay } $body]] input and [llength [regexp -all -inline {\nset_output_delay } $body]] output delays, [llength $references] reference pins, [file tail $output]"
