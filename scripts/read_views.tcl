set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set top $::env(VIEW_CELL)

foreach file [list $views/$top.v $views/$top.spef $views/${top}_${mode}_$corner.sdc] {
    if {![file exists $file]} {
        puts "views: FAIL, no $file"
        exit 1
    }
}

# the netlist's modules, the extraction's design and the constraints' current
# design, where they name one, carry the views' name
set handle [open $views/$top.v]
set modules [lmap {- name} [regexp -all -inline -line {^module (\S+)} [read $handle]] { set name }]
close $handle
set handle [open $views/$top.spef]
set design {}
regexp -line {^\*DESIGN "([^"]*)"$} [read $handle 4096] -> design
close $handle
set handle [open $views/${top}_${mode}_$corner.sdc]
set current [lmap {- name} [regexp -all -inline -line {^current_design (\S+)$} [read $handle]] { set name }]
close $handle
proc names {list} { expr {[llength $list] ? [join $list ", "] : "none"} }
if {$modules ne [list $top] || $design ne $top || [llength [lsearch -all -exact -not $current $top]]} {
    puts "views: FAIL, $mode at $corner, netlist modules [names $modules], SPEF design [names $design] and SDC design [names $current], where the views name $top"
    exit 1
}

# sign-off's own reading of the same layout, from its full run
set run $::env(VIEW_SIGNOFF)
set layout $::env(VIEW_LAYOUT)
set report $run/report.json
if {![file exists $report]} {
    puts "views: FAIL, $mode at $corner, no sign-off report $report"
    exit 1
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {"verdict": "(\w+)"} $text -> verdict] || $verdict eq "PARTIAL"} {
    puts "views: FAIL, $mode at $corner, $report is not of a full sign-off run"
    exit 1
}
set key "\"$layout\": \""
set at [string first $key $text]
set recorded [expr {$at < 0 ? "" : [string range $text [expr {$at + [string length $key]}] [expr {$at + [string length $key] + 63}]]}]
if {![file exists $layout] || $recorded ne [lindex [exec sha256sum $layout] 0]} {
    puts "views: FAIL, $mode at $corner, $report is not of $layout as it is now"
    exit 1
}
foreach check {setup hold} {
    if {![regexp [format {"%s_slack_%s_%s_ns": ([-+0-9.eE]+)} $check $mode [string toupper $corner]] $text -> value]} {
        puts "views: FAIL, $mode at $corner, no $check figure in $report"
        exit 1
    }
    set signoff($check) [expr {$value * 1000.0}]
}

# cells and SRAMs of the one corner, as the views were written for
set nldm $platform/lib/NLDM
set name [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${name}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_256x256} {
    read_liberty $nldm/$macro.lib
}

read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
read_sdc $views/${top}_${mode}_$corner.sdc

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $views/read_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $views/read_${mode}_${corner}_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# every loaded net carries the view's parasitics, and every endpoint a
# constraint. Drivers of nets without a load, such as an adder's unused carry
# output, have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    puts "views: FAIL, no parasitic annotation report"
    exit 1
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
with_output_to_variable unconstrained_text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained

# The views must read what sign-off read: the same netlist, extraction and
# constraints, with the port budgets of each mode and corner counted from the
# register that sign-off takes there. On release 1.1 both modes then agree with
# sign-off to 0.1 ps, where the flow's own SPEF costs 4.3 ps of setup, and
# shift budgets measured with the port held (release 1.2's first views) move
# hold at SS by 2.1 ps.
set tolerance 1.0
set apart {}
foreach check {setup hold} {
    set difference [expr {[set $check] - $signoff($check)}]
    if {abs($difference) > $tolerance} { lappend apart [format "%s %+.1f ps from sign-off's" $check $difference] }
}

# Every endpoint, not the worst alone: sign-off's run lists the worst setup and
# hold slack of each endpoint for each path group, and the views must give each
# endpoint its worst of these to the same tolerance. On release 1.4 the worst
# slacks of the flow's own SPEF lay 0.4 ps from sign-off's, and shift budgets
# measured with the port held moved no worst slack at all, while the good views
# met every endpoint to 0.001 ps.
set table $run/timing/$mode/[string toupper $corner]/sta.tsv
if {![file exists $table]} {
    puts "views: FAIL, $mode at $corner, no endpoint slacks $table"
    exit 1
}
set handle [open $table]
set listed [dict create]
set line_number 0
while {[gets $handle row] >= 0} {
    incr line_number
    if {![string match "slack\t*" $row]} continue
    set fields [split $row "\t"]
    lassign $fields - kind check - value endpoint
    if {[llength $fields] != 7 || !($kind in {max min}) || !($check in [dict get {max {setup {output setup} recovery} min {hold {output hold}}} $kind]) || ![string is double -strict $value] || $endpoint eq ""} {
        puts "views: FAIL, $mode at $corner, line $line_number of $table not read: $row"
        exit 1
    }
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set key [list $check $endpoint]
    set value [expr {$value * 1000.0}]
    if {![dict exists $listed $key] || $value < [dict get $listed $key]} { dict set listed $key $value }
}
close $handle
if {![dict size $listed]} {
    puts "views: FAIL, $mode at $corner, $table lists no endpoint slack"
    exit 1
}
set endpoint_apart [dict create setup 0 hold 0]
set not_found 0
set worst_endpoint ""
set worst_difference 0.0
dict for {key value} $listed {
    lassign $key check endpoint
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} { set object [get_ports -quiet $endpoint] }
    if {[llength $object] != 1} {
        incr not_found
        continue
    }
    set slack [get_property $object [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
        incr not_found
        continue
    }
    set difference [expr {$slack - $value}]
    if {abs($difference) > $tolerance} { dict incr endpoint_apart $check }
    if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_endpoint "$check at $endpoint"
    }
}
set endpoints_apart [expr {[dict get $endpoint_apart setup] + [dict get $endpoint_apart hold]}]

set failed [expr {$setup < 0 || $hold < 0 || $unannotated || $unconstrained || [llength $apart] || $endpoints_apart || $not_found}]
set line [format "views: %s, %s at %s, setup %+.1f ps, hold %+.1f ps (sign-off %+.1f and %+.1f ps), nets without parasitics %d, unconstrained endpoints %d" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup $hold $signoff(setup) $signoff(hold) $unannotated $unconstrained]
if {[llength $apart]} { append line [format ", %s, over %.1f ps" [join $apart ", "] $tolerance] }
append line [format ", endpoints %d" [dict size $listed]]
if {$not_found} { append line [format ", %d of them not timed in the views" $not_found] }
if {$endpoints_apart} {
    append line [format ", endpoints over %.1f ps from sign-off's: setup %d, hold %d, the worst %+.1f ps (%s)" \
        $tolerance [dict get $endpoint_apart setup] [dict get $endpoint_apart hold] $worst_difference $worst_endpoint]
}
puts $line
exit $failed
