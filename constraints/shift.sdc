set here [file dirname [info script]]
source [file join $here shift_budgets.sdc]
source [file join $here clocks.sdc]

# scan shift: every flip-flop takes its scan input, every clock gate is open and the
# tester drives the resets past their synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the tester holds both resets released while it shifts. With test_mode the
# synchronizers are bypassed, so a reset pin would otherwise reach the stream
# outputs in one gate and leave no room for the 2 ns output budget.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source [file join $here environment.sdc]
source [file join $here clk_interfaces.sdc]
source [file join $here hclk_interfaces.sdc]
source [file join $here crossings.sdc]
