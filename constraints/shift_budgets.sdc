set clk_period 10000
set hclk_period 10000

set proj_budget 2000
set vox_budget 2000
set ahb_budget 2000
set scan_budget 2000
