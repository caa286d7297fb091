# worst setup or hold slack of each class of endpoint, at one corner and mode
set corners [list $::env(CLASS_CORNER)]
set sdc_file $::env(CLASS_SDC)
source [file join [file dirname [info script]] read_design.tcl]
if {[llength $untreed]} {
    puts "endpoint classes: FAIL, [file tail $design] is from before the clock tree"
    exit 1
}
set check $::env(CLASS_CHECK)
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]

proc endpoint_class {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match ICG* $master]} { return "clock-gate enables" }
    if {[string match fakeram* $master]} { return "SRAM inputs" }
    if {[string match spare_* [get_full_name $cell]]} { return "spare flip-flops" }
    if {$name eq "SI"} { return "scan inputs of flip-flops" }
    return "data inputs of flip-flops"
}

set worst {}
set count {}
set where {}
set seen {}
proc note {class slack pin} {
    upvar worst worst count count where where seen seen
    if {[dict exists $seen $pin]} return
    dict set seen $pin 1
    dict incr count $class
    if {![string is double -strict $slack] || $slack > 1e29} return
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set where $class $pin
    }
}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} continue
    note [endpoint_class $pin] [get_property $pin $property] [get_full_name $pin]
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    note "clock-gate enables" [get_property $pin $property] [get_full_name $pin]
}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        note "SRAM inputs" [get_property $pin $property] [get_full_name $pin]
    }
}
foreach port [all_outputs] {
    note "output ports" [get_property $port $property] [get_full_name $port]
}

set mode [file rootname [file tail $sdc_file]]
puts [format "%-28s %9s %10s  %s" "endpoint class" endpoints "$check ps" "worst endpoint ($mode, [string toupper $::env(CLASS_CORNER)], $parasitics)"]
set unread {}
foreach class {"data inputs of flip-flops" "scan inputs of flip-flops" "spare flip-flops" "clock-gate enables" "SRAM inputs" "output ports"} {
    if {![dict exists $count $class]} continue
    if {![dict exists $worst $class]} {
        puts [format "%-28s %9d %10s" $class [dict get $count $class] "-"]
        continue
    }
    puts [format "%-28s %9d %10.1f  %s" $class [dict get $count $class] [dict get $worst $class] [dict get $where $class]]
}
# Paths from the input ports by group, with the clock arrival at the register
# that captures the worst of them. The port budgets count from the mean clock
# arrival, so a group whose registers are clocked early loses that much.
set groups {
    "projection stream inputs" s_proj_*
    "voxel stream inputs" m_vox_*
    "AHB inputs" s_ahb_*
}
puts [format "%-28s %9s %10s  %s" "input port group" ports "$check ps" "capture clock ps, worst path"]
foreach {group pattern} $groups {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if {![llength $ports]} {
        puts "endpoint classes: FAIL, no input port matches $pattern"
        exit 1
    }
    set ranked {}
    foreach port $ports {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && $slack < 1e29} { lappend ranked [list $slack $port] }
    }
    # the worst port that a timed path leaves; an unread input has a slack but no path
    set endpoint ""
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry worst_slack worst_port
        with_output_to_variable text [list report_checks -from $worst_port -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
        if {[regexp {Endpoint: (\S+)} $text -> endpoint]} break
    }
    if {$endpoint eq ""} {
        puts [format "%-28s %9d %10s" $group [llength $ports] "-"]
        continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells $endpoint] -filter "lib_pin_name == CLK || lib_pin_name == clk"]
    if {[llength $clock_pin] != 1} {
        puts "endpoint classes: FAIL, $endpoint has no single clock pin"
        exit 1
    }
    set latency [get_property $clock_pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts [format "%-28s %9d %10.1f  %.1f, %s to %s" $group [llength $ports] $worst_slack $latency \
        [get_full_name $worst_port] $endpoint]
}

if {![dict size $worst]} {
    puts "endpoint classes: FAIL, no endpoint has a $check slack"
    exit 1
}
puts "endpoint classes: PASS"
