set clk_period 832
set hclk_period 2000

set proj_budget 500
set vox_budget 400
set ahb_budget 900
set scan_budget 200
