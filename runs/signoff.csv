name,figure,value
bp_slice,bench_cycles,19243
bp_slice,bench_updates_per_lane_cycle,0.8514
bp_slice,cell_area_um2,8613.38
bp_slice,core_area_um2,36969.4
bp_slice,die_area_um2,36969.4
bp_slice,excepted_endpoints,3870
bp_slice,exceptions,9
bp_slice,hold_slack_ns,0.008975
bp_slice,max_delays_ns,1
bp_slice,period_ns,1
bp_slice,power_mw,65.5478
bp_slice,setup_slack_ns,0.013617
bp_slice,synth_cells,47679
bp_slice,timed_endpoints,39827
bp_slice,wire_length_um,374450
bp_slice-saturation,bench_cycles,19243
bp_slice-saturation,bench_updates_per_lane_cycle,0.8514
bp_slice-saturation,cell_area_um2,8441.48
bp_slice-saturation,core_area_um2,36969.4
bp_slice-saturation,die_area_um2,36969.4
bp_slice-saturation,excepted_endpoints,3744
bp_slice-saturation,exceptions,9
bp_slice-saturation,hold_slack_ns,0.009979
bp_slice-saturation,max_delays_ns,1
bp_slice-saturation,period_ns,1
bp_slice-saturation,power_mw,71.0597
bp_slice-saturation,setup_slack_ns,0.007031
bp_slice-saturation,synth_cells,47478
bp_slice-saturation,timed_endpoints,39579
bp_slice-saturation,wire_length_um,374099
