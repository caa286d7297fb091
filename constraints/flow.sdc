set here [file dirname [info script]]
source [file join $here func_budgets.sdc]
source [file join $here clocks.sdc]

# no case analysis here: scan_en and test_mode stay free, so that the layout times
# and repairs the shift paths too

source [file join $here environment.sdc]
source [file join $here clk_interfaces.sdc]
source [file join $here hclk_interfaces.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
