// Line-buffer controller: bank rotation, macro access and azimuth triplets.
module sva_linebuf
  import sva_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic [1:0][31:0]     range_y,
  // Only the valid bit and the beat of range_tag are read. The bank comes from
  // the rotation count, so the slot and line are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_tag_t            range_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  beat_tag_t            range_ahead_tag,
  input  frame_config_t [3:0]  slot_config,
  output logic [9:0]           mem_ce,
  output logic [9:0]           mem_we,
  output logic [9:0][7:0]      mem_addr,
  output logic [9:0][63:0]     mem_wdata,
  input  logic [9:0][63:0]     mem_rdata,
  output logic [1:0][31:0]     azimuth_g,
  output logic [1:0][31:0]     azimuth_a,
  output logic [1:0][31:0]     azimuth_b,
  output logic [1:0]           azimuth_pass,
  output logic [15:0]          azimuth_wmax,
  output beat_tag_t            azimuth_tag
);

  localparam int BANKS  = 5;
  localparam int MACROS = 2 * BANKS;

  // Bank of a line some lines back, modulo 5
  function automatic logic [2:0] bank_back(input logic [2:0] bank, input logic [2:0] lines_back);
    logic [3:0] sum;
    sum = {1'b0, bank} + 4'd5 - {1'b0, lines_back};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // CLOCK GATES
  logic gated_clk;
  logic hold_clk;
  logic advance_delayed;

  sva_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  sva_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (advance_delayed | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge clk) begin
    advance_delayed <= advance;
  end

  // AHEAD BEAT
  logic [4:0]  ahead_blocks;          // S/32, 0 for 1,024
  logic [10:0] ahead_lines;
  logic        ahead_n_is_2;
  logic        ahead_bypass;
  logic        ahead_active;
  logic [10:0] ahead_line;
  logic        ahead_line_end;
  logic        ahead_frame_end;
  logic        has_line_j;            // azimuth line j = R - N exists
  logic        has_line_before;       // line j - N exists

  assign ahead_blocks = slot_config[range_ahead_tag.slot].samples[9:5];
  assign ahead_lines  = slot_config[range_ahead_tag.slot].lines;
  assign ahead_n_is_2 = slot_config[range_ahead_tag.slot].n_is_2;
  assign ahead_bypass = slot_config[range_ahead_tag.slot].bypass_azimuth;
  assign ahead_active = range_ahead_tag.valid | range_ahead_tag.flush;
  assign ahead_line   = range_ahead_tag.line;

  // S is a multiple of 32, so the last beat of a line ends in four ones.
  assign ahead_line_end  = (range_ahead_tag.beat[3:0] == 4'b1111)
                         & (range_ahead_tag.beat[8:4] == ahead_blocks - 5'd1);
  assign ahead_frame_end = range_ahead_tag.flush
                         & (ahead_line == ahead_lines + {10'd0, ahead_n_is_2});

  assign has_line_j      = ahead_n_is_2 ? (ahead_line[10:1] != 10'd0) : (ahead_line != 11'd0);
  assign has_line_before = ahead_n_is_2 ? (ahead_line[10:2] != 9'd0) : (ahead_line[10:1] != 10'd0);

  // BANK ROTATION
  // The count steps once per range line. At the end of the flush it steps back
  // over the N flush lines, which are never written, so the next frame's line 0
  // takes the bank after the last written line.
  logic [2:0] ahead_bank;
  logic [2:0] output_bank;
  logic [2:0] bank_g;
  logic [2:0] bank_a;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ahead_bank <= 3'd0;
    end else if (ahead_active & ahead_line_end) begin
      if (!ahead_frame_end) begin
        ahead_bank <= bank_back(ahead_bank, 3'd4);
      end else if (ahead_n_is_2) begin
        ahead_bank <= bank_back(ahead_bank, 3'd1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    output_bank <= ahead_bank;
  end

  assign bank_g = bank_back(ahead_bank, ahead_n_is_2 ? 3'd2 : 3'd1);
  assign bank_a = bank_back(ahead_bank, ahead_n_is_2 ? 3'd4 : 3'd2);

  // MACRO REQUESTS
  logic [MACROS-1:0] write_select;
  logic [MACROS-1:0] read_g_select;
  logic [MACROS-1:0] read_a_select;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_select[macro]  = range_tag.valid
                           & (output_bank == 3'(macro / 2))
                           & (range_tag.beat[0] == 1'(macro % 2));
      read_g_select[macro] = ahead_active & has_line_j
                           & (bank_g == 3'(macro / 2))
                           & (range_ahead_tag.beat[0] == 1'(macro % 2));
      read_a_select[macro] = ahead_active & has_line_before
                           & (bank_a == 3'(macro / 2))
                           & (range_ahead_tag.beat[0] == 1'(macro % 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && advance) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        assert (!(write_select[macro] && (read_g_select[macro] || read_a_select[macro])))
          else $error("sva_linebuf: read and write on macro %0d in one cycle", macro);
        assert (!(read_g_select[macro] && read_a_select[macro]))
          else $error("sva_linebuf: two reads on macro %0d in one cycle", macro);
      end
    end
  end

  // MACRO INPUTS
  logic [63:0] write_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mem_ce <= '0;
    end else begin
      mem_ce <= write_select | read_g_select | read_a_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    mem_we     <= write_select;
    write_data <= range_y;
    for (int macro = 0; macro < MACROS; macro++) begin
      mem_addr[macro] <= write_select[macro] ? range_tag.beat[8:1] : range_ahead_tag.beat[8:1];
    end
  end

  assign mem_wdata = {MACROS{write_data}};

  // AZIMUTH REQUEST AND SELECT STAGES
  logic [MACROS-1:0] request_g_select;
  logic [MACROS-1:0] request_a_select;
  logic              request_valid;
  logic              request_pass;
  logic [1:0]        request_slot;
  logic [10:0]       request_line;
  logic [8:0]        request_beat;
  logic [MACROS-1:0] select_g;
  logic [MACROS-1:0] select_a;
  logic              select_valid;
  logic              select_pass;
  logic [1:0]        select_slot;
  logic [10:0]       select_line;
  logic [8:0]        select_beat;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      select_valid  <= 1'b0;
    end else begin
      request_valid <= ahead_active & has_line_j;
      select_valid  <= request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_g_select <= read_g_select;
    request_a_select <= read_a_select;
    request_pass     <= ~has_line_before | range_ahead_tag.flush | ahead_bypass;
    request_slot     <= range_ahead_tag.slot;
    request_line     <= ahead_line - (ahead_n_is_2 ? 11'd2 : 11'd1);
    request_beat     <= range_ahead_tag.beat;

    select_g    <= request_g_select;
    select_a    <= request_a_select;
    select_pass <= request_pass;
    select_slot <= request_slot;
    select_line <= request_line;
    select_beat <= request_beat;
  end

  // BANK MUX
  // A read loaded on an advance reaches the macro output one edge later and is
  // taken by the triplet two advances on. If advance drops in between, the next
  // read has replaced it by then, so the data of the edge after every advance
  // is kept in the hold registers and used after a stall.
  logic [63:0] read_g;
  logic [63:0] read_a;
  logic [63:0] hold_g;
  logic [63:0] hold_a;

  always_comb begin
    read_g = '0;
    read_a = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      read_g = read_g | ({64{select_g[macro]}} & mem_rdata[macro]);
      read_a = read_a | ({64{select_a[macro]}} & mem_rdata[macro]);
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_g <= read_g;
    hold_a <= read_a;
  end

  // AZIMUTH TRIPLET
  logic        azimuth_valid;
  logic [1:0]  azimuth_slot;
  logic [10:0] azimuth_line;
  logic [8:0]  azimuth_beat;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      azimuth_valid <= 1'b0;
    end else begin
      azimuth_valid <= select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    azimuth_g    <= advance_delayed ? read_g : hold_g;
    azimuth_a    <= advance_delayed ? read_a : hold_a;
    azimuth_b    <= write_data;
    azimuth_pass <= {2{select_pass}};
    azimuth_wmax <= slot_config[select_slot].wmax_azimuth;
    azimuth_slot <= select_slot;
    azimuth_line <= select_line;
    azimuth_beat <= select_beat;
  end

  assign azimuth_tag = {azimuth_valid, 1'b0, azimuth_slot, azimuth_line, azimuth_beat};

endmodule
