# TAPS OF THE CLAMP COUNT PATCH
# Each port bit of sva_clamp_patch and its object in the release 1.1 layout:
#   register NAME      the register's QN net, so the inverted register value
#   port NAME          the net behind a top-level port's input buffer
#   condition {LANE K} the clamp decision of candidate K of a solver lane
#   old_d NAME         the net that drives the register's D pin in the base
#   d_pin NAME         the patch drives the register's D pin instead
#   clock {CLOCK PATTERN}  leaf nets of the base flops matching PATTERN, or of
#                      the ungated tree of port CLOCK
set taps {}

# CLOCKS
dict set taps clk {clock clk ungated}
dict set taps ring_clk {clock ring_clk ungated}
foreach pass {range azimuth} {
  for {set lane 0} {$lane < 2} {incr lane} {
    dict set taps "${pass}_lane_clk\[$lane\]" [list clock clk "u_$pass.g_lane\[$lane\].u_lane.candidate_q*"]
  }
  dict set taps ${pass}_count_clk [list clock clk "u_$pass.tag_q*"]
}

# CORE
dict set taps rst {register u_sync_rst.second_q}
dict set taps ring_rst {register u_sync_ring_rst.second_q}
dict set taps advance_n {register u_transpose.advance_q}
dict set taps frame_done_n {register u_transpose.frame_done_q}

# Slot sizes: frame_config_t is 58 bits, lines in 42:32 and samples in 53:43.
for {set slot 0} {$slot < 4} {incr slot} {
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set taps "samples_n\[[expr {5 * $slot + $bit}]\]" \
      [list register "u_framer.slot_config_q\[[expr {58 * $slot + 48 + $bit}]\]"]
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    dict set taps "lines_n\[[expr {9 * $slot + $bit}]\]" \
      [list register "u_framer.slot_config_q\[[expr {58 * $slot + 34 + $bit}]\]"]
  }
}

# SOLVER ARRAYS
# The clamp stage is 12 at P = 10, and a tag is 24 bits, so tag_q of stage s
# is bits 24 (s - 1) to 24 s - 1.
foreach pass {range azimuth} {
  for {set lane 0} {$lane < 2} {incr lane} {
    set unit "u_$pass.g_lane\[$lane\].u_lane"
    for {set candidate 0} {$candidate < 2} {incr candidate} {
      dict set taps "${pass}_condition\[[expr {2 * $lane + $candidate}]\]" [list condition [list $unit $candidate]]
    }
    dict set taps "${pass}_pass_n\[$lane\]" [list register "$unit.pass_q\[11\]"]
    dict set taps "${pass}_negative_n\[$lane\]" [list register "$unit.remainder_negative_q"]
  }
  for {set bit 0} {$bit < 24} {incr bit} {
    dict set taps "${pass}_clamp_tag_n\[$bit\]" [list register "u_$pass.tag_q\[[expr {264 + $bit}]\]"]
    dict set taps "${pass}_hit_tag_n\[$bit\]" [list register "u_$pass.tag_q\[[expr {288 + $bit}]\]"]
  }
}

# RING
for {set bit 0} {$bit < 6} {incr bit} {
  dict set taps "wake_count_n\[$bit\]" [list register "u_ring.wake_count_q\[$bit\]"]
}
dict set taps status_loaded_n {register u_ring.status_loaded_q}
dict set taps status_request_n {register u_ring.status_request_q}
dict set taps status_ack_seen_n {register u_ring.u_sync_status_ack.second_q}
dict set taps status_request_seen_n {register u_ring.u_sync_status_request.second_q}
dict set taps status_ack_n {register u_ring.status_ack_q}
dict set taps status_valid_n {register u_ring.status_valid_q}
# Synthesis codes the node phase one-hot, WAIT_DATA in bit 1.
dict set taps wait_data_n {register u_ring.node_phase_q[1]}
dict set taps node_lost_n {register u_ring.node_lost_q}
dict set taps node_here_n {register u_ring.node_here_q}
dict set taps ring_in_valid {port ring_in_valid}
dict set taps ring_in_frame {port ring_in_frame}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set taps "node_command_n\[$bit\]" [list register "u_ring.node_command_q\[$bit\]"]
  dict set taps "ring_out_data_old\[$bit\]" [list old_d "u_ring.ring_out_data_q\[$bit\]"]
  dict set taps "ring_out_data_next\[$bit\]" [list d_pin "u_ring.ring_out_data_q\[$bit\]"]
}
