name,figure,value
bp_slice,bench_cycles,19243
bp_slice,bench_updates_per_lane_cycle,0.8514
bp_slice,cell_area_um2,8441.48
bp_slice,core_area_um2,36969.4
bp_slice,die_area_um2,36969.4
bp_slice,excepted_endpoints,3738
bp_slice,exceptions,9
bp_slice,hold_slack_ns,0.01047
bp_slice,max_delays_ns,1
bp_slice,period_ns,1
bp_slice,power_mw,71.0685
bp_slice,setup_slack_ns,0.015224
bp_slice,synth_cells,47457
bp_slice,timed_endpoints,39553
bp_slice,wire_length_um,372894
bp_slice-eco,bench_cycles,19243
bp_slice-eco,bench_updates_per_lane_cycle,0.8514
bp_slice-eco,cell_area_um2,8441.48
bp_slice-eco,core_area_um2,36969.4
bp_slice-eco,die_area_um2,36969.4
bp_slice-eco,excepted_endpoints,3738
bp_slice-eco,exceptions,9
bp_slice-eco,hold_slack_ns,0.010484
bp_slice-eco,max_delays_ns,1
bp_slice-eco,period_ns,1
bp_slice-eco,power_mw,71.0691
bp_slice-eco,setup_slack_ns,0.015224
bp_slice-eco,synth_cells,47457
bp_slice-eco,timed_endpoints,39553
bp_slice-eco,wire_length_um,372948
