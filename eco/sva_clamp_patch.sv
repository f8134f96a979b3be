// Release 1.2 clamp counts as one patch for the release 1.1 layout.
module sva_clamp_patch
  import sva_pkg::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic [1:0]          range_lane_clk,
  input  logic                range_count_clk,
  input  logic [1:0]          azimuth_lane_clk,
  input  logic                azimuth_count_clk,
  // core registers, inverted
  input  logic                rst,                   // u_sync_rst.second_q
  input  logic                ring_rst,              // u_sync_ring_rst.second_q
  input  logic                advance_n,
  input  logic                frame_done_n,
  input  logic [3:0][4:0]     samples_n,             // slot_config_q samples[9:5] of each slot
  input  logic [3:0][8:0]     lines_n,               // slot_config_q lines[10:2] of each slot
  // solver arrays
  input  logic [1:0][1:0]     range_condition,
  input  logic [1:0]          range_pass_n,
  input  logic [1:0]          range_negative_n,
  input  logic [23:0]         range_clamp_tag_n,
  input  logic [23:0]         range_hit_tag_n,
  input  logic [1:0][1:0]     azimuth_condition,
  input  logic [1:0]          azimuth_pass_n,
  input  logic [1:0]          azimuth_negative_n,
  input  logic [23:0]         azimuth_clamp_tag_n,
  input  logic [23:0]         azimuth_hit_tag_n,
  // ring registers, inverted, and ports
  input  logic [5:0]          wake_count_n,
  input  logic                status_loaded_n,
  input  logic                status_request_n,
  input  logic                status_ack_seen_n,
  input  logic                status_request_seen_n,
  input  logic                status_ack_n,
  input  logic                status_valid_n,
  input  logic                wait_data_n,
  input  logic                node_lost_n,
  input  logic                node_here_n,
  input  logic [7:0]          node_command_n,
  input  logic                ring_in_valid,
  input  logic                ring_in_frame,
  input  logic [7:0]          ring_out_data_old,
  output logic [7:0]          ring_out_data_next
);

  // SLOT SIZES
  frame_config_t [3:0] slot_config;

  always_comb begin
    slot_config = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_config[slot].samples[9:5] = ~samples_n[slot];
      slot_config[slot].lines[10:2]  = ~lines_n[slot];
    end
  end

  // PASSES
  logic [20:0] range_clamps;
  logic [20:0] azimuth_clamps;

  sva_clamp_patch_array u_range (
    .clk         (clk),
    .lane_clk    (range_lane_clk),
    .count_clk   (range_count_clk),
    .rst         (rst),
    .advance_n   (advance_n),
    .slot_config (slot_config),
    .condition   (range_condition),
    .pass_n      (range_pass_n),
    .negative_n  (range_negative_n),
    .clamp_tag_n (range_clamp_tag_n),
    .hit_tag_n   (range_hit_tag_n),
    .publish_n   (frame_done_n),
    .clamp_count (range_clamps)
  );

  sva_clamp_patch_array u_azimuth (
    .clk         (clk),
    .lane_clk    (azimuth_lane_clk),
    .count_clk   (azimuth_count_clk),
    .rst         (rst),
    .advance_n   (advance_n),
    .slot_config (slot_config),
    .condition   (azimuth_condition),
    .pass_n      (azimuth_pass_n),
    .negative_n  (azimuth_negative_n),
    .clamp_tag_n (azimuth_clamp_tag_n),
    .hit_tag_n   (azimuth_hit_tag_n),
    .publish_n   (frame_done_n),
    .clamp_count (azimuth_clamps)
  );

  // RING
  sva_clamp_patch_ring u_ring (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst                   (rst),
    .ring_rst              (ring_rst),
    .frame_done_n          (frame_done_n),
    .range_clamps          (range_clamps),
    .azimuth_clamps        (azimuth_clamps),
    .wake_count_n          (wake_count_n),
    .status_loaded_n       (status_loaded_n),
    .status_request_n      (status_request_n),
    .status_ack_seen_n     (status_ack_seen_n),
    .status_request_seen_n (status_request_seen_n),
    .status_ack_n          (status_ack_n),
    .status_valid_n        (status_valid_n),
    .wait_data_n           (wait_data_n),
    .node_lost_n           (node_lost_n),
    .node_here_n           (node_here_n),
    .node_command_n        (node_command_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data_old     (ring_out_data_old),
    .ring_out_data_next    (ring_out_data_next)
  );

endmodule
