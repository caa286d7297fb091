source [file join [file dirname [info script]] corners.tcl]
set build $::env(FLOW_BUILD)

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_wire_values
set_propagated_clock [all_clocks]
bar_cells $dont_use_cells

set block [ord::get_db_block]

# global route
# a route with overflow stops the stage here
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose

set lines [list "global route: no overflow"]
estimate_parasitics -global_routing
lappend lines [format "global route: setup at ss %.1f ps, total %.1f ps, hold at ff %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_hold $route_hold_margin
lappend lines "hold buffers added at global route: [expr {[llength [$block getInsts]] - $cells_before}]"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt

estimate_parasitics -global_routing
lappend lines [format "after repair: setup at ss %.1f ps, total %.1f ps, hold at ff %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
puts [join $lines "\n"]

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
lappend lines "router violations: [detailed_route_num_drvs]"

# antennas, for which the ASAP7 LEF has no rules
lappend lines "antenna violations: [check_antennas -report_file $build/5_route_antenna.rpt]"

filler_placement $fill_cells
global_connect
check_placement

# the router's patches go with extraction, so the layout is written before it
write_db $build/5_route.odb
write_def $build/5_route.def

# timing on extracted wires, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_route.spef
}
lappend lines [format "routed: setup at ss %.1f ps, total %.1f ps, hold at ff %.1f ps, total %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
lappend lines "limits: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
lappend lines [vt_mix_text]

set report [open $build/5_route.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_checks -path_delay max -scene ss -format full_clock_expanded > $build/5_route_setup.rpt
report_checks -path_delay min -scene ff -format full_clock_expanded > $build/5_route_hold.rpt
