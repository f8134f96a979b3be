# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# CLOCK-DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every path between them is one of the
# handshake signals below, each bounded rather than cut, and none is checked
# for hold because the receiving side samples it through a synchronizer or
# only after a synchronized qualifier.

# Single-bit levels into two-flop synchronizers. The bound keeps the wire
# delay under one clk period, so the synchronizer gets almost a whole cycle
# of the receiving clock to settle.
set sync_firsts [get_cells {u_ring.u_sync_*.first_q*}]
set sync_sources [get_cells {u_ring.config_request_q* u_ring.status_request_q* u_ring.config_ack_q* u_ring.status_ack_q* u_ring.update_pending_q*}]
set_max_delay -ignore_clock_latency 889 -from $sync_sources -to $sync_firsts
set_false_path -hold -from $sync_sources -to $sync_firsts

# Configuration bus, ring_clk to clk. The ring loads it a whole ring_clk
# period before it raises the acknowledge, and the core takes it two clk edges
# after the synchronized acknowledge, so 5 ns leaves a wide margin.
set config_bus [get_cells {u_ring.config_bus_q*}]
set config_held [get_cells {u_ring.held_config_q*}]
set_max_delay -ignore_clock_latency 5000 -from $config_bus -to $config_held
set_false_path -hold -from $config_bus -to $config_held

# Status bus, clk to ring_clk. The core loads it one clk cycle before it
# raises the request, and the ring takes it only after two ring_clk edges
# have seen the request, so 5 ns leaves a wide margin.
set status_bus [get_cells {u_ring.status_bus_q*}]
set status_capture [get_cells {u_ring.status_capture_q*}]
set_max_delay -ignore_clock_latency 5000 -from $status_bus -to $status_capture
set_false_path -hold -from $status_bus -to $status_capture
