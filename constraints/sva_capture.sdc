set clk_period 10000
set ring_clk_period 10000
set crossings_asynchronous 0
source [file join [file dirname [info script]] sva_common.sdc]

# Stuck-at scan capture: the tester drives clk and ring_clk at 100 MHz, as in
# shift, with scan_en low between the load and the unload. test_mode stays
# high, so the memories are disabled and each collar's bypass register drives
# the read data, and every scan flop captures its functional input (D).

# CASE ANALYSIS
# Scan capture: test mode on, scan enable off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The BIST select register is a scan flop, loaded by the chains like any
# other, so both of its values are timed: it is not held here.

# PORT BUDGETS
# Every port at half the tester period, both ways, as in shift
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set core_inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {in_ready out_valid out_eol out_eot out_data[*] scan_out[*] bist_done bist_fail}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame ring_out_data[*]}]

set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
