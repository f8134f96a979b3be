// Clamp flags and count of one solver pass, as the ECO adds them to the array.
module sva_clamp_patch_array
  import sva_pkg::*;
(
  input  logic                clk,
  input  logic [1:0]          lane_clk,       // gated clock, at each lane
  input  logic                count_clk,      // gated clock, at the tags
  input  logic                rst,
  input  logic                advance_n,
  input  frame_config_t [3:0] slot_config,
  input  logic [1:0][1:0]     condition,      // lane, candidate
  input  logic [1:0]          pass_n,
  input  logic [1:0]          negative_n,
  input  logic [23:0]         clamp_tag_n,    // tag_q of the clamp stage, inverted
  input  logic [23:0]         hit_tag_n,      // tag_q of the stage after it, inverted
  input  logic                publish_n,
  output logic [20:0]         clamp_count
);

  beat_tag_t  clamp_tag;
  beat_tag_t  hit_tag;
  logic [1:0] clamp_hit;

  assign clamp_tag = ~clamp_tag_n;
  assign hit_tag   = ~hit_tag_n;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sva_clamp_patch_lane u_lane (
      .clk         (lane_clk[lane]),
      .condition   (condition[lane]),
      .pass_n      (pass_n[lane]),
      .negative_n  (negative_n[lane]),
      .clamp_valid (clamp_tag.valid),
      .clamp_hit   (clamp_hit[lane])
    );
  end

  sva_solver_clamp_count u_clamp_count (
    .clk         (clk),
    .gated_clk   (count_clk),
    .rst         (rst),
    .advance     (~advance_n),
    .slot_config (slot_config),
    .clamp_tag   (clamp_tag),
    .hit_tag     (hit_tag),
    .hit         (clamp_hit),
    .publish     (~publish_n),
    .count       (clamp_count)
  );

endmodule
