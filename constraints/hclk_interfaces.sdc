source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]

# configuration port, south
set ahb_inputs [get_ports -filter "direction == input" s_ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {s_ahb_* irq}]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan chain 8
set chain_inputs [get_ports {scan_in[8]}]
set chain_outputs [get_ports {scan_out[8]}]
set_input_delay {*}$outside -max $scan_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $scan_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget -add_delay $test_inputs
set_input_delay {*}$outside -min 0 -add_delay $test_inputs
