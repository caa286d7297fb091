set here [file dirname [info script]]
source [file join $here func_budgets.sdc]
source [file join $here clocks.sdc]

set_case_analysis 0 [get_ports {scan_en test_mode}]

# the timing views model the block's own arcs, so the drivers, loads and derates
# of the block's surroundings stay out: the top applies its own
source [file join $here resets.sdc]
source [file join $here crossings.sdc]
