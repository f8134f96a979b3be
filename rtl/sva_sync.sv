// Two-flop synchronizer for a single-bit level from another clock domain.
module sva_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear,       // synchronous, in the destination domain
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_q  <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q  <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
