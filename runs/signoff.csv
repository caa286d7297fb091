name,figure,value
bp_slice,bench_cycles,19243
bp_slice,bench_updates_per_lane_cycle,0.8514
bp_slice,cell_area_um2,8251.49
bp_slice,core_area_um2,36969.4
bp_slice,die_area_um2,36969.4
bp_slice,excepted_endpoints,3738
bp_slice,exceptions,9
bp_slice,hold_slack_ns,0.010484
bp_slice,max_delays_ns,1
bp_slice,period_ns,1
bp_slice,power_mw,70.4859
bp_slice,setup_slack_ns,0.016064
bp_slice,synth_cells,47457
bp_slice,timed_endpoints,39233
bp_slice,wire_length_um,364472
