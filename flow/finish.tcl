source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)

read_db $build/5_2_vt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# final views
# the netlist leaves out the cells that carry no signal
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# timing on extracted wires, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
read_constraints_on_wires

# reports
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[counted_cell $master]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set core_less_keepout [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $keepout_width * $keepout_height}]

set lines {}
lappend lines [format "setup at ss: worst %.1f ps, total %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
lappend lines [format "hold at ff: worst %.1f ps, total %.1f ps" \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
lappend lines "limits: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
lappend lines [format "standard cells: %d, %.1f um2, macros %.1f um2, taps %.1f um2" $cell_count $cell_area $macro_area $tap_area]
lappend lines [format "utilization: %.1f%% of the core less the keep-out" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_less_keepout}]]
lappend lines [vt_mix_text]

set report [open $build/6_final.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_checks -path_delay max -scene ss -format full_clock_expanded > $build/6_final_setup.rpt
report_checks -path_delay min -scene ff -format full_clock_expanded > $build/6_final_hold.rpt
report_clock_latency -scenes ss > $build/6_final_clocks.rpt
report_clock_skew -scenes ss >> $build/6_final_clocks.rpt
report_clock_latency -scenes ff >> $build/6_final_clocks.rpt
report_clock_skew -hold -scenes ff >> $build/6_final_clocks.rpt
