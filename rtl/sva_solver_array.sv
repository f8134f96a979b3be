// Two solver lanes in lockstep, with the beat tag and wmax carried alongside.
module sva_solver_array #(
  parameter int P        = sva_pkg::OPERAND_BITS,
  parameter int TAG_BITS = sva_pkg::TAG_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                advance,
  input  logic [1:0][31:0]    in_g,
  input  logic [1:0][31:0]    in_a,
  input  logic [1:0][31:0]    in_b,
  input  logic [1:0]          in_pass,
  input  logic [15:0]         in_wmax,
  input  logic [TAG_BITS-1:0] in_tag,
  input  sva_pkg::frame_config_t [3:0] slot_config,
  input  logic                clamp_publish,
  output logic [1:0][31:0]    out_y,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [TAG_BITS-1:0] ahead_tag,
  output logic [20:0]         clamp_count
);

  localparam int LATENCY = 9 + (P + 3) / 2;
  localparam int CLAMP   = LATENCY - 3;       // the lane's clamp stage

  // CLOCK GATE
  logic gated_clk;

  sva_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAG
  logic [LATENCY:1][TAG_BITS-1:0] tag_q;

  always_ff @(posedge gated_clk) begin
    tag_q[1] <= in_tag;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end

    // Both flag bits (valid and flush) are cleared, because a flush position
    // left from power-up would make the line buffer rotate its banks.
    if (rst) begin
      for (int stage = 1; stage <= LATENCY; stage++) begin
        tag_q[stage][TAG_BITS-1] <= 1'b0;
        tag_q[stage][TAG_BITS-2] <= 1'b0;
      end
    end
  end

  assign out_tag   = tag_q[LATENCY];
  assign ahead_tag = tag_q[LATENCY-1];

  // WMAX
  logic [15:0] clamp_wmax;

  sva_solver_delay #(
    .WIDTH  (16),
    .STAGES (CLAMP - 1)
  ) u_wmax_delay (
    .clk (gated_clk),
    .in  (in_wmax),
    .out (clamp_wmax)
  );

  // LANES
  logic [1:0] clamp_hit;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sva_solver_lane #(
      .P (P)
    ) u_lane (
      .clk         (gated_clk),
      .in_g        (in_g[lane]),
      .in_a        (in_a[lane]),
      .in_b        (in_b[lane]),
      .in_pass     (in_pass[lane]),
      .clamp_wmax  (clamp_wmax),
      .clamp_valid (tag_q[CLAMP][TAG_BITS-1]),
      .out_y       (out_y[lane]),
      .clamp_hit   (clamp_hit[lane])
    );
  end

  // CLAMP COUNT
  sva_solver_clamp_count u_clamp_count (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst         (rst),
    .advance     (advance),
    .slot_config (slot_config),
    .clamp_tag   (tag_q[CLAMP]),
    .hit_tag     (tag_q[CLAMP+1]),
    .hit         (clamp_hit),
    .publish     (clamp_publish),
    .count       (clamp_count)
  );

endmodule
