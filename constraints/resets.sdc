set resets [get_ports {rst_n hresetn}]

# both resets assert asynchronously and are released through a reset synchronizer in
# each domain. rst_n also sets the compute reset flag in the hclk domain, and hresetn
# clears a synchronizer in the clk domain that marks a system reset. Their
# wires are bounded to the crossing limit, so an assertion reaches the synchronizers,
# the flag and the port gates within 1.0 ns, about 1.2 clk cycles. A release is
# resolved by the synchronizers wherever it falls in the cycle, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
