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
# In func and mbist, clk and ring_clk are asynchronous. Every path between
# them is one of the handshake signals below, each bounded rather than cut,
# and none is checked for hold there because the receiving side samples it
# through a synchronizer or only after a synchronized qualifier. In shift and
# capture the tester drives both clocks with one waveform, so these are
# ordinary same-edge paths and keep their hold check. The flow SDC keeps it
# too, so that hold repair meets capture hold on them. A mode SDC sets
# crossings_asynchronous before it sources this file.
#
# Each exception runs from the source register to the functional data pin
# (D) of the one register that takes it in the other clock, and to no other
# pin. A scan flop's SI pin is left out, so that a scan chain hop from a
# source into a first stage, which joins two registers of one clock, keeps
# its setup and hold checks in every mode (the shift period for setup, and
# hold in the flow, so that repair sees it). No pair below lies inside one
# clock: each source is clocked by the other clock than its destination
# (rtl/sva_ring.sv).

# Single-bit levels into two-flop synchronizers. The bound keeps the wire
# delay under one clk period, so the synchronizer gets almost a whole cycle
# of the receiving clock to settle. Each pair is a source register and the
# D pin of the first stage of its own synchronizer.
foreach {source sync} {
  config_request_q u_sync_config_request
  status_request_q u_sync_status_request
  config_ack_q     u_sync_config_ack
  update_pending_q u_sync_update
  status_ack_q     u_sync_status_ack
} {
  set sync_source [get_cells u_ring.${source}*]
  set sync_first [get_pins u_ring.${sync}.first_q*/D]
  # Cross-clock level into its synchronizer: bounded to one clk period
  set_max_delay -ignore_clock_latency 889 -from $sync_source -to $sync_first
  if {$crossings_asynchronous} {
    # Cross-clock level into its synchronizer: no hold check
    set_false_path -hold -from $sync_source -to $sync_first
  }
}

# Configuration bus, ring_clk to clk. The ring loads it a whole ring_clk
# period before it raises the acknowledge, and the core takes it two clk edges
# after the synchronized acknowledge, so 5 ns leaves a wide margin. The
# exception ends at the D pins of the core's hold register.
set config_bus [get_cells {u_ring.config_bus_q*}]
set config_held [get_pins {u_ring.held_config_q*/D}]
# Cross-clock bus held under the handshake: bounded to half a ring_clk period
set_max_delay -ignore_clock_latency 5000 -from $config_bus -to $config_held
if {$crossings_asynchronous} {
  # Cross-clock bus taken on a synchronized qualifier (see above): no hold check
  set_false_path -hold -from $config_bus -to $config_held
}

# Status bus, clk to ring_clk. The core loads it one clk cycle before it
# raises the request, and the ring takes it only after two ring_clk edges
# have seen the request, so 5 ns leaves a wide margin. The exception ends at
# the D pins of the ring's capture register.
set status_bus [get_cells {u_ring.status_bus_q*}]
set status_capture [get_pins {u_ring.status_capture_q*/D}]
# Cross-clock bus held under the handshake: bounded to half a ring_clk period
set_max_delay -ignore_clock_latency 5000 -from $status_bus -to $status_capture
if {$crossings_asynchronous} {
  # Cross-clock bus taken on a synchronized qualifier (see above): no hold check
  set_false_path -hold -from $status_bus -to $status_capture
}

# Clamp counts, clk to ring_clk, loaded and captured with the status bus
# under the same handshake (release 1.2).
set count_bus [get_cells {u_ring.count_bus_q*}]
set count_capture [get_pins {u_ring.count_capture_q*/D}]
# Cross-clock bus held under the handshake: bounded to half a ring_clk period
set_max_delay -ignore_clock_latency 5000 -from $count_bus -to $count_capture
if {$crossings_asynchronous} {
  # Cross-clock bus taken on a synchronized qualifier (see above): no hold check
  set_false_path -hold -from $count_bus -to $count_capture
}
