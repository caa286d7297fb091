source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
bar_cells $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((?:clk|hclk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
    return ""
}

# register clock pins of a clock, without clock gates and macros
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc latency_figures {clock corner} {
    set times [lmap pin [register_clock_pins $clock] { clock_arrival $pin $corner }]
    set times [lsearch -all -inline -not $times ""]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins off the tree
# the tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    lappend srams [$inst getName]
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# clock trees
unset_dont_use [get_lib_cells [concat $clock_buffers $clock_root_buffer]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew]
bar_cells $dont_use_cells

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early leaves
# With the strongest buffer at every leaf, leaves that drive a few registers,
# such as a spare cluster's flip-flops, and clock gates that drive their
# registers themselves come out of the tree builder well ahead of the rest.
# Each leaf whose latest register arrives more than clock_leaf_span before the
# latest register of the clock at ss gets a buffer of the strongest kind of the
# tree's list ahead of its registers: before the leaf buffer's input, or after
# a clock gate's output. The tree is timed again after every pass.
proc leaf_arrivals {clock corner} {
    set leaves [dict create]
    foreach pin [register_clock_pins $clock] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
    }
    return $leaves
}
set delay_buffer [lindex $clock_buffers end]
unset_dont_use [get_lib_cells $delay_buffer]
set delayed 0
set delayed_gates 0
for {set pass 0} {$pass < $clock_leaf_passes} {incr pass} {
    lassign [latency_figures clk ss] mean low high
    set count 0
    dict for {name times} [leaf_arrivals clk ss] {
        if {[tcl::mathfunc::max {*}$times] >= $high - $clock_leaf_span} continue
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $clock_buffers $master] >= 0} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/A] \
                -buffer_name clock_leaf_delay_$delayed -net_name clock_leaf_delay_$delayed
        } elseif {[string match ICG* $master]} {
            insert_buffer -buffer_cell $delay_buffer -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] \
                -buffer_name clock_leaf_delay_$delayed -net_name clock_leaf_delay_$delayed
            incr delayed_gates
        } else {
            continue
        }
        incr delayed
        incr count
    }
    puts [format "early leaves, pass %d: clk at ss mean %.1f ps, from %.1f to %.1f ps; %d leaves delayed" \
        $pass $mean $low $high $count]
    if {!$count} break
    estimate_parasitics -placement
}
bar_cells $dont_use_cells
lassign [latency_figures clk ss] mean low high
puts [format "after the early leaves: clk at ss mean %.1f ps, from %.1f to %.1f ps, %d leaves delayed, %d of them behind a clock gate" \
    $mean $low $high $delayed $delayed_gates]

# Late branches
# The tree builder ends some gated branches a level deeper than the rest, and
# their registers arrive latest. A clock buffer whose every register arrives
# more than clock_late_span after the mean register at ss takes the LVT flavour
# of its cell, which has the same footprint and pins and is faster. Clock gates
# keep theirs here. Before the flow read the sequential library of every
# flavour, an LVT gate had no timing, and the repair after the tree took the
# branch behind it for data and rebuilt it with small buffers and inverters.
# The ECO stage swaps late gates after routing (see eco.tcl).
set faster 0
if {$clock_late_span > 0} {
    lassign [latency_figures clk ss] mean low high
    set earliest_below [dict create]
    foreach pin [register_clock_pins clk] {
        set arrival [clock_arrival $pin ss]
        if {$arrival eq ""} continue
        set inst [clock_driver [$block findITerm [get_full_name $pin]]]
        while {$inst ne ""} {
            set master [[$inst getMaster] getName]
            if {![string match BUF*_R $master] && ![string match ICG*_R $master]} break
            set name [$inst getName]
            if {![dict exists $earliest_below $name] || $arrival < [dict get $earliest_below $name]} {
                dict set earliest_below $name $arrival
            }
            set inst [clock_driver [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
        }
    }
    set db [ord::get_db]
    dict for {name earliest} $earliest_below {
        if {$earliest <= $mean + $clock_late_span} continue
        set inst [$block findInst $name]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set flavour [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
        if {$flavour eq "NULL"} continue
        $inst swapMaster $flavour
        incr faster
    }
    estimate_parasitics -placement
}
lassign [latency_figures clk ss] mean low high
puts [format "after the late branches: clk at ss mean %.1f ps, from %.1f to %.1f ps, %d cells in LVT" \
    $mean $low $high $faster]

# tree nets that carry the free-running clock, from its port through buffers alone
proc free_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set found [list $start]
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found [$out getNet]
                lappend queue [$out getNet]
            }
        }
    }
    return $found
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# SRAM clock pins on the register tree
# each SRAM clock pin gets a pair of buffers of its own, one beside the tree
# buffer that it hangs on and one beside the pin, so that neither the tree nor
# the long wire between them carries the 25 fF of the pin. The tree net is the
# one within reach whose arrival, with the pair and its wire, comes closest to
# the lead. The pins are then timed, and a pin that misses is moved by what its
# own estimate missed by.
lassign [latency_figures clk $sram_clock_corner] register_mean
set target [expr {$register_mean - $sram_clock_lead}]
set candidates {}
foreach net [free_tree_nets clk] {
    set driver [net_driver_pin $net]
    if {$driver eq ""} {
        lassign [pin_center [lindex [[lindex [$net getBTerms] 0] getBPins] 0]] x y
        set arrival 0.0
    } else {
        lassign [pin_center $driver] x y
        set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] $sram_clock_corner]
        if {$arrival eq ""} continue
    }
    lappend candidates [list $net $x $y $arrival]
}
puts [format "clk registers: mean arrival %.1f ps at %s, SRAM target %.1f ps, %d tree nets" \
    $register_mean $sram_clock_corner $target [llength $candidates]]

# the candidate whose estimated arrival at the pin comes closest to the target,
# as {net x y estimate}
proc pick_tree_net {candidates x y offset} {
    global sram_clock_reach sram_buffer_delay sram_wire_delay dbu target
    set best ""
    set best_cost 1e9
    set nearest ""
    set nearest_distance 1e9
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        set estimate [expr {$arrival + 2 * $sram_buffer_delay + $sram_wire_delay * $distance + $offset}]
        if {$distance < $nearest_distance} {
            set nearest [list $net $net_x $net_y $estimate]
            set nearest_distance $distance
        }
        if {$distance > $sram_clock_reach} continue
        set cost [expr {abs($estimate - $target)}]
        if {$cost < $best_cost} {
            set best [list $net $net_x $net_y $estimate]
            set best_cost $cost
        }
    }
    if {$best eq ""} { return $nearest }
    return $best
}

unset_dont_use [get_lib_cells $sram_clock_buffer]
set index 0
foreach name $srams {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [pin_center $iterm] x y
    lassign [pick_tree_net $candidates $x $y 0.0] net net_x net_y estimate
    $iterm connect $net
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "$name/clk"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_pin_$index -net_name sram_clock_pin_$index
    set pin_buffer [[net_driver_pin [$iterm getNet]] getInst]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "[$pin_buffer getName]/A"] \
        -location [list [expr {double($net_x) / $dbu}] [expr {double($net_y) / $dbu}]] \
        -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_$index
    dict set sram_taps $name [[net_driver_pin [[$pin_buffer findITerm A] getNet]] getInst]
    dict set estimates $name $estimate
    dict set offsets $name 0.0
    incr index
}
estimate_parasitics -placement

for {set pass 0} {$pass < $sram_clock_passes} {incr pass} {
    set moved 0
    set errors {}
    foreach name $srams {
        set arrival [clock_arrival [get_pins "$name/clk"] $sram_clock_corner]
        lappend errors [format %.1f [expr {$arrival - $target}]]
        if {abs($arrival - $target) <= $sram_clock_tolerance} continue
        dict set offsets $name [expr {[dict get $offsets $name] + $arrival - [dict get $estimates $name]}]
        lassign [pin_center [[$block findInst $name] findITerm clk]] x y
        lassign [pick_tree_net $candidates $x $y [dict get $offsets $name]] net net_x net_y estimate
        set tap [dict get $sram_taps $name]
        set input [$tap findITerm A]
        dict set estimates $name $estimate
        if {[$input getNet] eq $net} continue
        $input disconnect
        $input connect $net
        $tap setLocation $net_x $net_y
        incr moved
    }
    puts "SRAM clock pins off the target by $errors ps, $moved moved"
    estimate_parasitics -placement
    if {!$moved} break
}
bar_cells $dont_use_cells

# timing behind the tree
# port budgets now count from the mean register arrival, which the constraints
# find only once the tree is marked as built. The delays of the first reading
# count from the clock ports and are removed first, because those given with
# -add_delay would otherwise stay beside the new ones.
foreach clock {clk hclk} {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "after the tree: setup at ss %.1f ps, hold at ff %.1f ps" [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

repair_design
repair_timing -setup -setup_margin $setup_margin

set cells_before [llength [$block getInsts]]
repair_hold $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set lines {}
lappend lines "hold buffers added: $hold_buffers"
lappend lines [format "setup at ss: worst %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
lappend lines [format "hold at ff: worst %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
foreach clock {clk hclk} {
    foreach corner {ss ff} {
        lassign [latency_figures $clock $corner] mean low high count
        lappend lines [format "%s at %s: %d registers, latency mean %.1f ps, from %.1f to %.1f ps, spread %.1f ps" \
            $clock $corner $count $mean $low $high [expr {$high - $low}]]
    }
}
foreach corner {ss ff} {
    lassign [latency_figures clk $corner] register_mean
    foreach name $srams {
        set arrival [clock_arrival [get_pins "$name/clk"] $corner]
        lappend lines [format "%s clock at %s: %.1f ps, %.1f ps ahead of the registers" \
            [string map {\\ {}} $name] $corner $arrival [expr {$register_mean - $arrival}]]
    }
}
lappend lines [vt_mix_text]
set report [open $build/4_cts.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

report_clock_latency -scenes ss > $build/4_cts_latency.rpt
report_clock_skew -scenes ss >> $build/4_cts_latency.rpt
report_clock_latency -scenes ff >> $build/4_cts_latency.rpt
report_clock_skew -hold -scenes ff >> $build/4_cts_latency.rpt
report_checks -path_delay max -scene ss -format full_clock_expanded > $build/4_cts_setup.rpt
report_checks -path_delay min -scene ff -format full_clock_expanded > $build/4_cts_hold.rpt

write_db $build/4_cts.odb
