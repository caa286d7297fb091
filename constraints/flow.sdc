set here [file dirname [info script]]
source [file join $here func_budgets.sdc]
source [file join $here clocks.sdc]

# no case analysis here: scan_en stays free, so that the layout times and repairs
# the shift paths too

source [file join $here environment.sdc]
source [file join $here clk_interfaces.sdc]
source [file join $here hclk_interfaces.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]

# test_mode is held in both modes, at 0 in func and at 1 in shift, so sign-off
# times no path from it. At the func clock its paths to the stream outputs,
# which take both port budgets, would set the layout's worst slack, and repair
# and recovery would steer by them.
set_false_path -from [get_ports test_mode]
