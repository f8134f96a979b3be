// Transpose sequencer: ping-pong strips in tile order, the output port and the lockstep advance.
module sva_transpose (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  output logic                         advance,
  input  logic [1:0][31:0]             azimuth_y,
  // The flush bit has no use after the azimuth pass.
  /* verilator lint_off UNUSEDSIGNAL */
  input  sva_pkg::beat_tag_t           azimuth_tag,
  input  sva_pkg::beat_tag_t           azimuth_ahead_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  sva_pkg::frame_config_t [3:0] slot_config,
  output logic [7:0]                   mem_ce,
  output logic [7:0]                   mem_we,
  output logic [7:0][7:0]              mem_addr,
  output logic [7:0][127:0]            mem_wdata,
  input  logic [7:0][127:0]            mem_rdata,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [63:0]                  out_data,
  output logic                         out_eol,
  output logic                         out_eot,
  output logic                         frame_done
);

  // ADVANCE AND STRIP STATE

  logic advance_q;
  logic write_full_q;                // write strip holds four lines
  logic write_strip_q;
  logic read_busy_q;                 // read strip has words not yet taken
  logic strip_end_q;                 // azimuth_tag is the last beat of a strip
  logic strip_complete;
  logic write_full;
  logic swap;

  assign strip_complete = advance_q && strip_end_q;
  assign write_full     = write_full_q || strip_complete;
  assign swap           = write_full && !read_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q     <= 1'b0;
      write_full_q  <= 1'b0;
      write_strip_q <= 1'b0;
    end else begin
      advance_q    <= !(write_full && read_busy_q);
      write_full_q <= write_full && read_busy_q;
      if (swap) begin
        write_strip_q <= !write_strip_q;
      end
    end
  end

  assign advance = advance_q;

  // LOCKSTEP WRITE SIDE

  logic       ahead_strip_end;
  logic       lockstep_clk;
  logic [1:0] write_slot_q;
  logic       write_final_q;         // strip holds the last lines of its frame

  // S = 1024 gives 0 in samples[9:1], and the 9-bit subtraction wraps to beat 511.
  assign ahead_strip_end = azimuth_ahead_tag.valid
                        && azimuth_ahead_tag.line[1:0] == 2'd3
                        && azimuth_ahead_tag.beat == slot_config[azimuth_ahead_tag.slot].samples[9:1] - 9'd1;

  sva_clock_gate u_gate_lockstep (
    .clk         (clk),
    .enable      (advance_q | rst),
    .test_enable (scan_en),
    .gated_clk   (lockstep_clk)
  );

  always_ff @(posedge lockstep_clk) begin
    if (rst) begin
      strip_end_q <= 1'b0;
    end else begin
      strip_end_q <= ahead_strip_end;
    end
  end

  // Every valid beat refreshes the slot, so a strip that swaps on its own last
  // beat still finds the slot of the beat before, which belongs to the same strip.
  always_ff @(posedge lockstep_clk) begin
    if (azimuth_tag.valid) begin
      write_slot_q  <= azimuth_tag.slot;
      write_final_q <= azimuth_tag.line[10:2] == slot_config[azimuth_tag.slot].lines[10:2] - 9'd1;
    end
  end

  // Word assembly
  logic         write_even;
  logic         write_odd;
  logic         even_clk;
  logic         odd_clk;
  logic [63:0]  even_beat_q;
  logic [63:0]  odd_beat_q;

  assign write_even = advance_q && azimuth_tag.valid && !azimuth_tag.beat[0];
  assign write_odd  = advance_q && azimuth_tag.valid && azimuth_tag.beat[0];

  sva_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (write_even | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  sva_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (write_odd | rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat_q <= azimuth_y;
  end

  always_ff @(posedge odd_clk) begin
    odd_beat_q <= azimuth_y;
  end

  // READ SIDE

  logic       read_request_q;        // read strip macros read read_word_q this cycle
  logic       data_valid_q;          // mem_rdata holds a word of the read strip
  logic [7:0] read_word_q;
  logic [7:0] read_last_word_q;
  logic       read_final_q;
  logic       read_request_next;
  logic       capture;
  logic       last_word;

  // Word register and its beat count
  logic [3:0][3:0][31:0] word_q;     // [line][column]
  logic                  word_valid_q;
  logic [2:0]            word_beat_q;
  logic                  word_tile_end_q;
  logic                  word_strip_end_q;
  logic                  word_frame_end_q;
  logic                  word_valid_next;
  logic [2:0]            word_beat_next;
  logic                  word_clk;
  logic                  beat_move;
  logic                  word_free;
  logic                  skid_valid_q;

  assign beat_move = word_valid_q && !skid_valid_q;
  assign word_free = !word_valid_q || (beat_move && word_beat_q == 3'd7);
  assign capture   = data_valid_q && word_free;
  assign last_word = read_word_q == read_last_word_q;

  always_comb begin
    word_valid_next = word_valid_q;
    word_beat_next  = word_beat_q;
    if (capture) begin
      word_valid_next = 1'b1;
      word_beat_next  = 3'd0;
    end else if (beat_move) begin
      word_valid_next = word_beat_q != 3'd7;
      word_beat_next  = word_beat_q + 3'd1;
    end
  end

  // Read the next word from two beats before the word register frees until
  // the word is captured, so a read that cannot be taken repeats with the same
  // address. The read in the cycle of a capture leaves data_valid_q high for
  // one more cycle, which is harmless because the word register is then full.
  assign read_request_next = read_busy_q && (!word_valid_next || word_beat_next[2:1] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q    <= 1'b0;
      read_request_q <= 1'b0;
      data_valid_q   <= 1'b0;
      word_valid_q   <= 1'b0;
    end else begin
      if (swap) begin
        read_busy_q <= 1'b1;
      end else if (capture && last_word) begin
        read_busy_q <= 1'b0;
      end
      read_request_q <= read_request_next;
      data_valid_q   <= read_request_q;
      word_valid_q   <= word_valid_next;
    end
  end

  // S = 1024 gives 0 in samples[9:2], and the 8-bit subtraction wraps to word 255.
  always_ff @(posedge clk) begin
    word_beat_q <= word_beat_next;
    if (swap) begin
      read_word_q      <= 8'd0;
      read_last_word_q <= slot_config[write_slot_q].samples[9:2] - 8'd1;
      read_final_q     <= write_final_q;
    end else if (capture) begin
      read_word_q <= read_word_q + 8'd1;
    end
  end

  sva_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q           <= write_strip_q ? mem_rdata[3:0] : mem_rdata[7:4];
    word_tile_end_q  <= read_word_q[2:0] == 3'd7;
    word_strip_end_q <= last_word;
    word_frame_end_q <= last_word && read_final_q;
  end

  // Beat select
  logic [1:0]  column;
  logic [1:0]  line_pair;
  logic        last_beat;
  logic [63:0] beat_data;
  logic        beat_eol;
  logic        beat_eot;
  logic        beat_done;

  assign column    = word_beat_q[2:1];
  assign line_pair = {word_beat_q[0], 1'b0};
  assign last_beat = word_beat_q == 3'd7;
  assign beat_data = {word_q[line_pair + 2'd1][column], word_q[line_pair][column]};
  assign beat_eot  = last_beat && word_tile_end_q;
  assign beat_eol  = last_beat && word_strip_end_q;
  assign beat_done = last_beat && word_frame_end_q;

  // MACRO INPUTS

  logic [7:0]      mem_ce_q;
  logic [1:0]      mem_we_q;
  logic [1:0][7:0] mem_addr_q;
  logic [7:0]      write_hit;
  logic [7:0]      read_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_hit[i] = write_odd && write_strip_q == i[2] && azimuth_tag.line[1:0] == i[1:0];
      read_hit[i]  = read_request_next && write_strip_q != i[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce_q <= '0;
    end else begin
      mem_ce_q <= write_hit | read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      mem_we_q[s]   <= write_strip_q == s[0];
      mem_addr_q[s] <= write_strip_q == s[0] ? azimuth_tag.beat[8:1] : read_word_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mem_ce[i]    = mem_ce_q[i];
      mem_we[i]    = mem_we_q[i / 4];
      mem_addr[i]  = mem_addr_q[i / 4];
      mem_wdata[i] = {odd_beat_q, even_beat_q};
    end
  end

  // OUTPUT SKID BUFFER

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_eol_q;
  logic        out_eot_q;
  logic        out_done_q;
  logic [63:0] skid_data_q;
  logic        skid_eol_q;
  logic        skid_eot_q;
  logic        skid_done_q;
  logic        frame_done_q;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  // out_ready drives only the two gate enables and a few control flops, which
  // keeps its path short after 355 ps of input delay.
  assign out_free  = !out_valid_q || out_ready;
  assign out_load  = out_free && (skid_valid_q || beat_move);
  assign skid_load = beat_move && !out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || beat_move;
      end
      skid_valid_q <= skid_load || (skid_valid_q && !out_free);
      frame_done_q <= out_valid_q && out_ready && out_done_q;
    end
  end

  sva_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  sva_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The flags are cleared in reset so that they are never unknown while
  // out_valid is low.
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_eol_q  <= 1'b0;
      out_eot_q  <= 1'b0;
      out_done_q <= 1'b0;
    end else if (skid_valid_q) begin
      out_data_q <= skid_data_q;
      out_eol_q  <= skid_eol_q;
      out_eot_q  <= skid_eot_q;
      out_done_q <= skid_done_q;
    end else begin
      out_data_q <= beat_data;
      out_eol_q  <= beat_eol;
      out_eot_q  <= beat_eot;
      out_done_q <= beat_done;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat_data;
    skid_eol_q  <= beat_eol;
    skid_eot_q  <= beat_eot;
    skid_done_q <= beat_done;
  end

  // Masked by the reset, since out_valid_q clears one edge after it
  assign out_valid  = out_valid_q & ~rst;
  assign out_data   = out_data_q;
  assign out_eol    = out_eol_q;
  assign out_eot    = out_eot_q;
  assign frame_done = frame_done_q;

endmodule
