set mode $::env(VIEW_MODE)
set output $::env(VIEW_SDC)
set corners [list $::env(VIEW_CORNER)]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set sdc_file [file join $constraints $mode.sdc]
source [file join [file dirname [info script]] .. scripts read_design.tcl]

if {!$::clock_tree_built} {
    puts "FAIL [file tail $design] has no clock tree: [join $untreed {, }]"
    exit 1
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register of the shift mode untimed. The
# view holds the scan enable of each flip-flop at 1 instead of the port, so
# the clock gates pass the clock. The port's budget is given against both
# clocks, but it stays high for the whole shift, so it has no crossing.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input"]
    set scan_enables [lsearch -all -inline -glob [lmap pin $scan_enables { get_full_name $pin }] */SE]
    set_case_analysis 1 [get_pins $scan_enables]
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
puts $handle "# bp_slice, $mode mode, [string toupper [lindex $corners 0]] corner, for the routed layout [file tail $design] of commit $commit"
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
    puts $handle "# scan_en does not change during the shift, so it has no crossing."
    puts $handle "#"
}
foreach line $reasons { puts $handle $line }
puts $handle ""
puts -nonewline $handle $body
close $handle

puts "view sdc: $mode at [lindex $corners 0], [llength [regexp -all -inline {\nset_input_delay } $body]] input and [llength [regexp -all -inline {\nset_output_delay } $body]] output delays, [llength $references] reference pins, [file tail $output]"
