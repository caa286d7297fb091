name,figure,value
bp_slice-1g2,bench_cycles,19243
bp_slice-1g2,bench_updates_per_lane_cycle,0.8514
bp_slice-1g2,cell_area_um2,9531.91
bp_slice-1g2,core_area_um2,36969.4
bp_slice-1g2,die_area_um2,36969.4
bp_slice-1g2,excepted_endpoints,4290
bp_slice-1g2,exceptions,9
bp_slice-1g2,hold_slack_ns,0.009419
bp_slice-1g2,max_delays_ns,1
bp_slice-1g2,period_ns,0.832
bp_slice-1g2,power_mw,80.1666
bp_slice-1g2,setup_slack_ns,0.002855
bp_slice-1g2,synth_cells,56531
bp_slice-1g2,timed_endpoints,40373
bp_slice-1g2,wire_length_um,398766
