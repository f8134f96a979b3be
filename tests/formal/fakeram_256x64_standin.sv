module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // One word stands in for the array. The mutant reaches no macro pin, and
  // the read data still depends on every pin.
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word ^ {55'b0, addr_in, we_in};
      if (we_in) word <= wd_in;
    end
  end

endmodule
