# failing endpoints by unit and endpoint class, paths from input ports apart,
# with the worst path of each group taken apart for its cause
set corners [list $::env(CLASS_CORNER)]
set sdc_file $::env(CLASS_SDC)
source [file join [file dirname [info script]] read_design.tcl]
if {[llength $untreed]} {
    puts "speed table: FAIL, [file tail $design] is from before the clock tree"
    exit 1
}
set check $::env(CLASS_CHECK)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.0}]
set paths_file [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : ""}]

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} { return "output port" }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return "clock-gate enable" }
    if {[string match fakeram* $master]} { return "SRAM input" }
    return "register data input"
}

# the unit is the first level of the hierarchy, without its index
proc unit_of {name} {
    if {![string match *.* $name] && ![string match */* $name]} { return "top" }
    regsub {[./].*$} $name {} first
    regsub {\\?\[[0-9]+\\?\]$} $first {} first
    regsub {_[0-9]+$} $first {} first
    return $first
}

# launch points other than the input ports
set launch_pins {}
foreach pin [all_registers -clock_pins] { lappend launch_pins $pin }
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    lappend launch_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}

proc failing {args} {
    global path_delay limit
    find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit {*}$args
}

# cause of a path: levels, the cell and wire shares, the largest fanout, and the
# launch clock pin's arrival. The capture clock pin's arrival is read after every
# path is taken apart, because reading it starts a search that frees the paths.
proc path_cause {end} {
    set points [get_property $end points]
    set levels 0
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set worst_fanout ""
    set previous_arrival ""
    set previous_pin ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set previous_output [expr {[get_property $previous_pin direction] eq "output" || [get_property $previous_pin is_port]}]
            if {$previous_output} { set wire_delay [expr {$wire_delay + $step}] } else {
                set cell_delay [expr {$cell_delay + $step}]
                incr levels
            }
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set net [get_nets -of_objects $pin]
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            if {$loads > $fanout} {
                set fanout $loads
                set worst_fanout [get_full_name $pin]
            }
        }
        set previous_arrival $arrival
        set previous_pin $pin
    }
    set start [get_property $end startpoint]
    set launch [expr {[get_property $start is_port] ? 0.0 : [get_property [lindex $points 0] arrival]}]
    # an output port has no capture clock pin
    set capture_pin ""
    if {![get_property [get_property $end endpoint] is_port]} { set capture_pin [get_property $end endpoint_clock_pin] }
    list $levels $cell_delay $wire_delay $fanout $launch $capture_pin [get_full_name $start]
}

# one row a group: count, worst, total and the worst path end
proc tally {ends origin} {
    global groups
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        if {[get_property $pin is_port]} { set name [get_full_name $pin] } else { set name [get_full_name $pin] }
        set key [list $origin [unit_of $name] [endpoint_class $pin]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 1e9 0.0 {}]
        }
        lassign [dict get $groups $key] count worst total path
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
            set path $end
        }
        dict set groups $key [list $count $worst $total $path]
    }

    # a later search frees these path ends, so their causes are read now
    dict for {key row} $groups {
        lassign $row count worst total end
        if {[lindex $key 0] ne $origin || [llength $row] > 4} continue
        dict set groups $key [list $count $worst $total [path_cause $end] \
            [get_property $end startpoint] [get_property $end endpoint]]
    }
}

set groups {}
tally [failing -from $launch_pins] "register"
tally [failing -from [all_inputs]] "input port"

set mode [file rootname [file tail $sdc_file]]
set heading [format "%-10s %-12s %-20s %6s %8s %10s  %6s %6s %6s %6s %6s %6s" \
    from unit "endpoint class" count "worst" "total" levels cell wire fanout launch capture]
puts "speed table: $check in $mode at [string toupper $::env(CLASS_CORNER)], $parasitics, slack below $limit ps"
puts $heading
set rows 0
set ordered [lsort -real -index 1 [lmap key [dict keys $groups] { list $key [lindex [dict get $groups $key] 1] }]]
set reports {}
foreach item $ordered {
    set key [lindex $item 0]
    lassign $key origin unit class
    lassign [dict get $groups $key] count worst total cause start_object end_object
    lassign $cause levels cell_delay wire_delay fanout launch capture_pin start
    set capture 0.0
    if {$capture_pin ne "" && $capture_pin ne "NULL"} {
        set capture [get_property $capture_pin [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
    set endpoint [get_full_name $end_object]
    puts [format "%-10s %-12s %-20s %6d %8.1f %10.1f  %6d %6.0f %6.0f %6d %6.0f %6.0f" \
        $origin $unit $class $count $worst $total $levels $cell_delay $wire_delay $fanout $launch $capture]
    puts "    $start -> $endpoint"
    lappend reports [list "$origin / $unit / $class: $count endpoints, worst [format %.1f $worst] ps" $start_object $end_object]
    incr rows
}

# the worst path of each group in full
if {$paths_file ne ""} {
    close [open $paths_file w]
    foreach report $reports {
        lassign $report title from to
        set start [expr {[get_property $from is_port] ? [list -from $from] : [list -through $from]}]
        set paths [open $paths_file a]
        puts $paths "== $title"
        close $paths
        sta::redirect_file_append_begin $paths_file
        report_checks -path_delay $path_delay {*}$start -to $to -fields {fanout cap slew} -digits 1 -format full_clock_expanded
        sta::redirect_file_end
    }
}
set total_count 0
foreach key [dict keys $groups] { incr total_count [lindex [dict get $groups $key] 0] }
puts "speed table: $rows groups, $total_count endpoint paths below $limit ps"
