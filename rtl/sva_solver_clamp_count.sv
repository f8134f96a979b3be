// Clamp count of one solver pass, running and pending.
module sva_solver_clamp_count
  import sva_pkg::*;
(
  input  logic                clk,
  input  logic                gated_clk,      // gated clock of the array
  input  logic                rst,
  input  logic                advance,
  // Only S and L of the slots, and the valid bit and position of the tags, are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t [3:0] slot_config,
  input  beat_tag_t           clamp_tag,      // beat in the clamp stage
  input  beat_tag_t           hit_tag,        // beat of the lanes' hits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          hit,
  input  logic                publish,        // the oldest frame's last output beat has left
  output logic [20:0]         count           // oldest pending count
);

  // FRAME MARKS
  // S is a multiple of 32 and L of 4, so only their upper bits take part in
  // the decrement. S = 1,024 gives block 0, which wraps to 31.
  logic [4:0] last_block;
  logic [8:0] last_group;
  logic       last_beat;
  logic       first_q;                        // hits of the frame's first beat
  logic       final_q;                        // running count has just taken the frame's last valid beat

  assign last_block = slot_config[hit_tag.slot].samples[9:5] - 5'd1;
  assign last_group = slot_config[hit_tag.slot].lines[10:2] - 9'd1;
  assign last_beat  = hit_tag.valid & (hit_tag.line == {last_group, 2'b11})
                    & (hit_tag.beat == {last_block, 4'b1111});

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_q <= 1'b0;
    end else begin
      first_q <= clamp_tag.valid & (clamp_tag.line == 11'd0) & (clamp_tag.beat == 9'd0);
    end
  end

  // final_q runs on clk and takes advance, so that it is high for exactly one
  // cycle however long the pipeline then stalls.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_q <= 1'b0;
    end else begin
      final_q <= advance & last_beat;
    end
  end

  // RUNNING COUNT
  // At most two hits come in a beat, so the sum is an increment by 0, 1 or
  // 2. Bits 0 and 1 take the hits, and bit i above them flips when the carry
  // out of bit 1 meets ones in bits 2 to i - 1. That run of ones comes from
  // the register alone, through a prefix network written out like the
  // project's adder, and the frame's first beat selects last, so neither
  // the hits nor first_q wait on a carry chain. As a plain sum ABC folded
  // first_q and the carry into one chain of OR gates longer than the period.
  logic [1:0]  hits;
  logic [20:0] running_q;
  logic [20:0] running_sum;                  // running_q + hits
  logic [20:0] running_next;
  logic        carry_low;                    // carry out of bit 1
  logic [20:2] ones_below;                   // bits 2 to i - 1 of running_q are all ones

  assign hits = {hit[0] & hit[1], hit[0] ^ hit[1]};

  always_comb begin
    ones_below = {running_q[19:2], 1'b1};
    for (int distance = 1; distance < 19; distance = 2 * distance) begin
      for (int i = 20; i >= 2 + distance; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i - distance];
      end
    end
  end

  assign carry_low          = running_q[1] & (hits[1] | (running_q[0] & hits[0]));
  assign running_sum[0]     = running_q[0] ^ hits[0];
  assign running_sum[1]     = running_q[1] ^ (hits[1] | (running_q[0] & hits[0]));
  assign running_sum[20:2]  = running_q[20:2] ^ ({19{carry_low}} & ones_below);
  assign running_next       = first_q ? 21'(hits) : running_sum;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running_q <= '0;
    end else begin
      running_q <= running_next;
    end
  end

  // PENDING COUNTS
  // Two entries, because a next frame of 8 lines can end this pass while the
  // sink still holds the last beats of the frame before.
  logic [1:0][20:0] pending_q;                // entry 0 is published first
  logic [1:0]       pending_valid_q;
  logic [1:0]       kept;

  assign kept = publish ? {1'b0, pending_valid_q[1]} : pending_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= final_q ? {kept[0], 1'b1} : kept;
    end
  end

  always_ff @(posedge clk) begin
    if (final_q && !kept[0]) begin
      pending_q[0] <= running_q;
    end else if (publish) begin
      pending_q[0] <= pending_q[1];
    end
    if (final_q && kept[0]) begin
      pending_q[1] <= running_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(final_q && kept[1]))
        else $error("sva_solver_clamp_count: a third pending count");
    end
  end

  assign count = pending_q[0];

endmodule
