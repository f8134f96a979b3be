// Clamp flags of one solver lane, as the ECO adds them beside the lane.
module sva_clamp_patch_lane (
  input  logic       clk,              // gated clock of the array
  input  logic [1:0] condition,        // clamp decision of each candidate
  input  logic       pass_n,           // pass_q of the clamp stage, inverted
  input  logic       negative_n,       // remainder_negative_q, inverted
  input  logic       clamp_valid,
  output logic       clamp_hit
);

  logic [1:0] clamp_flag_q;
  logic       clamp_hit_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      clamp_flag_q[k] <= pass_n & condition[k];
    end
    clamp_hit_q <= clamp_valid & (~negative_n ? clamp_flag_q[1] : clamp_flag_q[0]);
  end

  assign clamp_hit = clamp_hit_q;

endmodule
