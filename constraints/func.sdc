set here [file dirname [info script]]
source [file join $here func_budgets.sdc]
source [file join $here clocks.sdc]

# functional mode holds scan shift and the reset synchronizer bypass off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $here environment.sdc]
source [file join $here clk_interfaces.sdc]
source [file join $here hclk_interfaces.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
