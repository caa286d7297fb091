# clk and hclk are asynchronous. From clk to hclk only the acknowledge with its held
# read data and response, the compute reset flag and the status flags cross, each
# through a two-stage synchronizer or held while it does, so the wires are bounded to
# the crossing limit and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# from hclk to clk only the request crosses, through a two-stage synchronizer, with its
# address, data and direction fields, which load only while the bridge is idle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
