create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_input_delay 100 -clock clk [get_ports s_proj_tbogus]
