// March C- controller that tests all 18 macros at once through their collars.
module sva_bist (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              bist_request,
  input  logic              engine_idle,
  output logic              bist_running,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [17:0]       fail_map,
  output logic              bist_refused,
  input  logic [9:0]        lb_ce,
  input  logic [9:0]        lb_we,
  input  logic [9:0][7:0]   lb_addr,
  input  logic [9:0][63:0]  lb_wdata,
  output logic [9:0][63:0]  lb_rdata,
  input  logic [7:0]        tp_ce,
  input  logic [7:0]        tp_we,
  input  logic [7:0][7:0]   tp_addr,
  input  logic [7:0][127:0] tp_wdata,
  output logic [7:0][127:0] tp_rdata
);

  // Elements 0 to 5 of March C-, then a drain that lets the last read reach
  // the sticky fail bits (command stage, macro, compare, sticky bit).
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;
  localparam logic [7:0] DRAIN_LAST    = 8'd3;

  logic       select_q;
  logic       clear_q;
  logic [2:0] element_q;
  logic [7:0] index_q;
  logic       second_q;   // second operation of the word
  logic       done_q;
  logic       fail_q;

  // START AND REFUSAL
  logic start;

  assign start        = bist_request & engine_idle & ~select_q;
  assign bist_refused = bist_request & ~engine_idle & ~select_q;

  // OPERATION DECODE
  logic two_operations;
  logic read;
  logic descending;
  logic word_done;
  logic finish;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;

  assign two_operations = (element_q != ELEMENT_FIRST) & (element_q < ELEMENT_LAST);
  assign read           = (element_q == ELEMENT_LAST) | (two_operations & ~second_q);
  assign descending     = (element_q == 3'd3) | (element_q == 3'd4);
  assign word_done      = ~two_operations | second_q;
  assign finish         = (element_q == ELEMENT_DRAIN) & (index_q == DRAIN_LAST);

  // Odd elements read 0 and write 1, even ones read 1 and write 0.
  assign bist_ce   = select_q & (element_q != ELEMENT_DRAIN);
  assign bist_we   = ~read;
  assign bist_addr = descending ? ~index_q : index_q;
  assign bist_data = element_q[0] ^ read;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= ELEMENT_FIRST;
      index_q   <= '0;
      second_q  <= 1'b0;
    end else if (select_q) begin
      second_q <= ~word_done;
      if (word_done) begin
        index_q <= index_q + 8'd1;
      end
      if (word_done && index_q == 8'hFF) begin
        element_q <= element_q + 3'd1;
      end
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      clear_q  <= 1'b0;
      done_q   <= 1'b0;
      fail_q   <= 1'b0;
    end else begin
      clear_q <= start;
      if (start) begin
        select_q <= 1'b1;
        done_q   <= 1'b0;
        fail_q   <= 1'b0;
      end else if (select_q && finish) begin
        select_q <= 1'b0;
        done_q   <= 1'b1;
        fail_q   <= |fail_map;
      end
    end
  end

  assign bist_running = select_q;
  // Masked by the reset, since the flops clear one edge after it
  assign bist_done    = done_q & ~rst;
  assign bist_fail    = fail_q & ~rst;

  // COLLARS
  for (genvar i = 0; i < 10; i++) begin : g_linebuf
    sva_collar #(.WIDTH(64)) u_collar (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .select     (select_q),
      .bist_clear (clear_q),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .ce         (lb_ce[i]),
      .we         (lb_we[i]),
      .addr       (lb_addr[i]),
      .wdata      (lb_wdata[i]),
      .rdata      (lb_rdata[i]),
      .fail       (fail_map[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_transpose
    sva_collar #(.WIDTH(128)) u_collar (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .select     (select_q),
      .bist_clear (clear_q),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .ce         (tp_ce[i]),
      .we         (tp_we[i]),
      .addr       (tp_addr[i]),
      .wdata      (tp_wdata[i]),
      .rdata      (tp_rdata[i]),
      .fail       (fail_map[10 + i])
    );
  end

endmodule
