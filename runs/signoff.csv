name,figure,value
bp_slice-1g2,bench_cycles,19243
bp_slice-1g2,bench_updates_per_lane_cycle,0.8514
bp_slice-1g2,cell_area_um2,9547.82
bp_slice-1g2,core_area_um2,36969.4
bp_slice-1g2,die_area_um2,36969.4
bp_slice-1g2,excepted_endpoints,4300
bp_slice-1g2,exceptions,9
bp_slice-1g2,hold_slack_ns,0.009395
bp_slice-1g2,max_delays_ns,1
bp_slice-1g2,period_ns,0.832
bp_slice-1g2,power_mw,80.0241
bp_slice-1g2,setup_slack_ns,0.002129
bp_slice-1g2,synth_cells,56726
bp_slice-1g2,timed_endpoints,40373
bp_slice-1g2,wire_length_um,411689
bp_slice-compact,bench_cycles,19243
bp_slice-compact,bench_updates_per_lane_cycle,0.8514
bp_slice-compact,cell_area_um2,9448.36
bp_slice-compact,core_area_um2,31347.9
bp_slice-compact,die_area_um2,31461.3
bp_slice-compact,excepted_endpoints,4300
bp_slice-compact,exceptions,9
bp_slice-compact,hold_slack_ns,0.008944
bp_slice-compact,max_delays_ns,1
bp_slice-compact,period_ns,0.832
bp_slice-compact,power_mw,79.9589
bp_slice-compact,setup_slack_ns,0.004497
bp_slice-compact,synth_cells,56726
bp_slice-compact,timed_endpoints,40325
bp_slice-compact,wire_length_um,395198
