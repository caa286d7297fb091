source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
set build $::env(FLOW_BUILD)

read_db $build/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]

# scan chains
# each flop is traced to its clock port, through clock gates and buffers, and
# each synchronizer's first stage is kept right before its second stage, so that
# the first stage feeds nothing else and no chain ends on it.
set scan_masters [lmap {plain scan} $scan_swap { string cat $scan * }]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $scan_masters {
        if {[string match $pattern $master]} { lappend flops $inst; break }
    }
}
foreach inst $flops {
    set domain($inst) [clock_port $inst]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        puts "warning: falling-edge scan flop [$inst getName] shares a chain with rising-edge ones"
    }
}

set follows {}
foreach inst $flops {
    set second [second_stage $inst]
    if {$second ne ""} { dict set follows $inst $second }
}
puts "scan: [llength $flops] flops, [dict size $follows] synchronizer first stages"

# units of one flop, or of a first stage with its second
set units {}
set taken {}
dict for {inst second} $follows {
    lappend units [list $inst $second]
    dict set taken $inst 1
    dict set taken $second 1
}
foreach inst $flops {
    if {![dict exists $taken $inst]} { lappend units [list $inst] }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# strips of equal flop count from west to east, each walked north along its
# western half and back south along its eastern half, so that a chain starts and
# ends at the south edge with the scan pins.
proc order_strips {units count} {
    set sorted [lsort -integer -index 0 [lmap unit $units { list [lindex [center [lindex $unit 0]] 0] $unit }]]
    set total 0
    foreach entry $sorted { incr total [llength [lindex $entry 1]] }
    set strips {}
    set strip {}
    set filled 0
    set index 0
    foreach entry $sorted {
        lappend strip [lindex $entry 1]
        incr filled [llength [lindex $entry 1]]
        if {$index < $count - 1 && $filled >= round(double($total) * ($index + 1) / $count)} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip
    set chains {}
    foreach strip $strips {
        set half [expr {[llength $strip] / 2}]
        set placed [lmap unit $strip { list {*}[center [lindex $unit 0]] $unit }]
        set by_x [lsort -integer -index 0 $placed]
        set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
        set chain {}
        foreach entry [concat $north $south] { lappend chain {*}[lindex $entry 2] }
        lappend chains $chain
    }
    return $chains
}

foreach port {clk hclk} { set domain_units($port) {} }
foreach unit $units {
    set port $domain([lindex $unit 0])
    if {![info exists domain_units($port)]} { error "scan flop [[lindex $unit 0] getName] is clocked from '$port'" }
    lappend domain_units($port) $unit
}

proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {[$box xMin]}
}

set clk_strips [order_strips $domain_units(clk) [llength $clk_chains]]
set by_pin [lsort -integer -index 1 [lmap chain $clk_chains { list $chain [port_x "scan_in\[$chain\]"] }]]
set stitched {}
foreach entry $by_pin strip $clk_strips {
    dict set stitched [lindex $entry 0] [list clk $strip]
}
foreach chain $hclk_chains strip [order_strips $domain_units(hclk) [llength $hclk_chains]] {
    dict set stitched $chain [list hclk $strip]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set chain_report [open $build/3_place_chains.txt w]
puts $chain_report "chain\tclock\tflops\tinverter\tfirst\tlast"
dict for {chain entry} [lsort -stride 2 -integer -index 0 $stitched] {
    lassign $entry clock members
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # each flop inverts on its QN, so a chain of odd length ends in an inverter
    # and every chain shifts its input through unchanged.
    set inverter ""
    if {[llength $members] % 2} {
        set inverter [odb::dbInst_create $block [$db findMaster $chain_inverter] "scan_out_$chain\_inverter"]
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_$chain\_inverted"]
        [$inverter findITerm Y] connect $net
    }

    # the constant that held the port until now
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $net
    puts $chain_report [join [list $chain $clock [llength $members] [expr {$inverter ne ""}] \
        [[lindex $members 0] getName] [[lindex $members end] getName]] "\t"]
}
close $chain_report

# the clusters stay where they were put while the logic spreads around them
foreach inst $spare_insts { $inst setPlacementStatus FIRM }
global_placement -timing_driven -incremental -density $place_density
foreach inst $spare_insts { $inst setPlacementStatus PLACED }

# repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design

# Every port keeps its buffer, which the top's timing and sign-off expect
# between a port and the logic. Timing repair would otherwise take out the
# buffers of the stream ports, whose paths run short of time.
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} { lappend port_buffers $cell }
    }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set core_less_keepout [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $keepout_width * $keepout_height}]
set figures [join [list \
    [format "utilization %.1f%% of the core less the keep-out (cells %.1f um2, macros %.1f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_less_keepout}] $cell_area $macro_area] \
    [format "worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
    [format "worst hold slack %.1f ps" [sta::worst_slack -min]]] "\n"]
set report [open $build/3_place.rpt w]
puts $report $figures
close $report
puts $figures
report_checks -path_delay max -format full_clock_expanded > $build/3_place_setup.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
