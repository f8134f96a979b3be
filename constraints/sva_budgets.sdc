source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# FABRIC INTERFACE
set fabric_inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready}]
set fabric_outputs [get_ports {in_ready out_valid out_eol out_eot out_data[*]}]
set_input_delay {*}$core_clock -max 355 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 400 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# RING INTERFACE
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESET, TEST AND BIST STATUS
set half_period [expr {$clk_period / 2.0}]
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$core_clock -max $half_period $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
