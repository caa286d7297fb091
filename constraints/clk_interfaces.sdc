source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# projection stream, west
set proj_inputs [get_ports -filter "direction == input" s_proj_*]
set proj_outputs [get_ports -filter "direction == output" s_proj_*]
set_input_delay {*}$outside -max $proj_budget $proj_inputs
set_input_delay {*}$outside -min 0 $proj_inputs
set_output_delay {*}$outside -max $proj_budget $proj_outputs
set_output_delay {*}$outside -min 0 $proj_outputs

# voxel stream, east
set vox_inputs [get_ports -filter "direction == input" m_vox_*]
set vox_outputs [get_ports -filter "direction == output" m_vox_*]
set_input_delay {*}$outside -max $vox_budget $vox_inputs
set_input_delay {*}$outside -min 0 $vox_inputs
set_output_delay {*}$outside -max $vox_budget $vox_outputs
set_output_delay {*}$outside -min 0 $vox_outputs

# scan chains 0 to 7
set chains {0 1 2 3 4 5 6 7}
set chain_inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
set chain_outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$outside -max $scan_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $scan_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# test controls, which reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget -add_delay $test_inputs
set_input_delay {*}$outside -min 0 -add_delay $test_inputs
