set resets [get_ports {rst_n hresetn}]

# both resets assert asynchronously and are released through a reset synchronizer in
# each domain, and rst_n also sets the compute reset flag in the hclk domain. Their
# wires are bounded to the crossing limit so that a release reaches every synchronizer
# within one cycle, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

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
