// Test collar around one SRAM macro: BIST port, compare, and scan bypass.
module sva_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             select,      // BIST owns the macro
  input  logic             bist_clear,  // first cycle of a run
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,   // background, all zeros or all ones
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  output logic             fail
);

  // BIST COMMAND STAGE
  logic       command_ce_q;
  logic       command_we_q;
  logic [7:0] command_addr_q;
  logic       command_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_ce_q <= 1'b0;
    end else begin
      command_ce_q <= bist_ce;
    end
  end

  always_ff @(posedge clk) begin
    command_we_q   <= bist_we;
    command_addr_q <= bist_addr;
    command_data_q <= bist_data;
  end

  // MACRO INPUT MUX
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic             mux_ce;

  assign mux_ce    = select ? command_ce_q : ce;
  assign ram_we    = select ? command_we_q : we;
  assign ram_addr  = select ? command_addr_q : addr;
  assign ram_wdata = select ? {WIDTH{command_data_q}} : wdata;

  // The macro is never enabled in test mode, because its contents are not scan controlled.
  assign ram_ce = mux_ce & ~test_mode;

  // MACRO
  if (WIDTH == 64) begin : g_narrow
    sva_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );
  end else begin : g_wide
    sva_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );
  end

  // SCAN BYPASS
  // The bypass register is clocked only in test mode. It has no reset, so the
  // gate need not open for rst.
  logic             bypass_clk;
  logic [WIDTH-1:0] bypass_q;

  sva_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (test_mode),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= ram_wdata ^ WIDTH'({ram_addr, ram_we, mux_ce});
  end

  assign rdata = test_mode ? bypass_q : ram_rdata;

  // COMPARE
  logic read_check_q;   // read data of a BIST read arrives this cycle
  logic expect_q;
  logic mismatch_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_check_q <= 1'b0;
      mismatch_q   <= 1'b0;
      fail_q       <= 1'b0;
    end else begin
      read_check_q <= command_ce_q & ~command_we_q;
      mismatch_q   <= read_check_q & (rdata != {WIDTH{expect_q}});
      fail_q       <= ~bist_clear & (fail_q | mismatch_q);
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= command_data_q;
  end

  assign fail = fail_q;

endmodule
