module bypass_gate_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode_in,
  input  logic        select,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata
);

  logic        test_mode;
  logic [63:0] rdata_gold, rdata_gate;
  logic        fail_gold, fail_gate;

  // TEST MODE
  // STATIC holds it at the value of the first cycle, as a static pin is
`ifdef STATIC
  logic first = 1'b1;
  logic test_mode_first;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) test_mode_first <= test_mode_in;
  end

  assign test_mode = first ? test_mode_in : test_mode_first;
`else
  assign test_mode = test_mode_in;
`endif

  // BOTH COLLARS
  gold u_gold (
    .clk, .rst, .test_mode, .select, .bist_clear, .bist_ce, .bist_we, .bist_addr, .bist_data,
    .ce, .we, .addr, .wdata, .rdata (rdata_gold), .fail (fail_gold)
  );

  gate u_gate (
    .clk, .rst, .test_mode, .select, .bist_clear, .bist_ce, .bist_we, .bist_addr, .bist_data,
    .ce, .we, .addr, .wdata, .rdata (rdata_gate), .fail (fail_gate)
  );

  always @* assert (rdata_gold == rdata_gate && fail_gold == fail_gate);

endmodule
