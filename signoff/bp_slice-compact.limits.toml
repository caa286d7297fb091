# Rimbey-BP slice, 1.2 GHz grade in the compact outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                # per rail

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["s_proj_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_vox_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.8, fakeram7_256x256 = 4.8 }   # 1.5 and 4 mW at 1.0 GHz, scaled with the clock

[[goal]]
figure = "bench_updates_per_lane_cycle"   # FIGURE updates_per_lane_cycle, sustained workload run
min = 0.7

[[goal]]
figure = "bench_cycles"                   # FIGURE cycles, sustained workload run: cycle for cycle with the 1.0 GHz grade
min = 19243
max = 19243

# compact outline: 1.4:1, at most 210 x 150 um, 14.8% less than the 1.2 GHz grade's 36,969 um2
[[goal]]
figure = "die_area_um2"
max = 31500
