set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set table $::env(PORT_ARCS_TABLE)
set platform $::env(PLATFORM_DIR)
set top $::env(VIEW_CELL)

foreach file [list $views/$top.v $views/$top.spef] {
    if {![file exists $file]} {
        puts "port arcs: FAIL, no $file"
        exit 1
    }
}

# cells and SRAMs of the one corner, as the timing view was written for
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

# The view counts a check arc as the data arrival less the capture clock's
# delay plus the library margin (setup), or the clock's delay less the arrival
# plus the margin (hold), at the worst endpoint. That count takes neither the
# uncertainty nor the resets' maximum delay, so both are removed here, and the
# paths between the two clocks are cut. With every input launched at 0 ps by
# one clock at a time, the setup arc of each input edge is then the period less
# its setup slack, and the hold arc its hold slack negated. A clock-to-output
# arc is the latest arrival at an output whose delay is 0 ps, the period less
# its slack, at the port's own load of the layout, which the view gives as the
# pin's capacitance.
read_sdc [file join [file dirname [info script]] .. constraints views.sdc]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -setup -from [all_inputs]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from ne $to} { set_false_path -from $from -to $to }
    }
}

# A port held by the mode or left unconnected has no path and no arc, though the
# timer reads it at a slack of exactly 0 ps.
set clock_ports [get_ports {clk hclk}]
set inputs {}
set timed {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    lappend inputs $port
    set net [get_nets -quiet [get_full_name $port]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X" && [llength $loads]} { lappend timed $port }
}
set handle [open $table w]
proc arc {port clock check transition value} {
    global handle
    puts $handle [format "%s\t%s\t%s\t%s\t%.4f" [get_full_name $port] [get_name $clock] $check $transition $value]
}
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $timed {
        foreach transition {rise fall} {
            set setup [get_property $port slack_max_$transition]
            set hold [get_property $port slack_min_$transition]
            if {$setup ne "INF"} { arc $port $clock setup $transition [expr {$period - $setup}] }
            if {$hold ne "INF"} { arc $port $clock hold $transition [expr {-$hold}] }
        }
    }
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        foreach transition {rise fall} {
            set setup [get_property $port slack_max_$transition]
            if {$setup ne "INF"} { arc $port $clock clock_to_output $transition [expr {$period - $setup}] }
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}
close $handle
puts "port arcs: flat timing at $corner written to $table"
