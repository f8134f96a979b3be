// One radix-4 SRT step on a carry-save partial remainder, digits -2 to 2.
module sva_solver_srt_step #(
  parameter int P = sva_pkg::OPERAND_BITS
) (
  input  logic [2*P+2:0]    shifted_sum,      // 4w, 2P fraction bits
  input  logic [2*P+2:0]    shifted_carry,
  input  logic [2*P-2:0]    divisor,          // d in [1/2, 1), leading one implied
  output logic signed [2:0] digit,
  output logic [2*P:0]      remainder_sum,    // w, kept modulo 2
  output logic [2*P:0]      remainder_carry
);

  localparam int WIDTH = 2 * P + 3;

  // ESTIMATE
  // Both rows are cut to 4 fraction bits before the add, so the estimate
  // trails 4w by less than 2^-3. The thresholds below allow for that.
  logic signed [6:0] estimate;
  logic [2:0]        divisor_index;

  sva_solver_adder #(
    .WIDTH (7)
  ) u_estimate (
    .a   (shifted_sum[WIDTH-1 -: 7]),
    .b   (shifted_carry[WIDTH-1 -: 7]),
    .sum (estimate)
  );

  assign divisor_index = divisor[2*P-2 -: 3];

  // DIGIT SELECTION
  logic signed [6:0] above_two, above_one, above_zero, above_minus_one;

  always_comb begin
    case (divisor_index)
      3'd0:    {above_two, above_one, above_zero, above_minus_one} = {7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1:    {above_two, above_one, above_zero, above_minus_one} = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
      3'd2:    {above_two, above_one, above_zero, above_minus_one} = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
      3'd3:    {above_two, above_one, above_zero, above_minus_one} = {7'sd16, 7'sd4, -7'sd6, -7'sd18};
      3'd4:    {above_two, above_one, above_zero, above_minus_one} = {7'sd18, 7'sd6, -7'sd8, -7'sd20};
      3'd5:    {above_two, above_one, above_zero, above_minus_one} = {7'sd20, 7'sd6, -7'sd8, -7'sd20};
      3'd6:    {above_two, above_one, above_zero, above_minus_one} = {7'sd20, 7'sd8, -7'sd8, -7'sd22};
      default: {above_two, above_one, above_zero, above_minus_one} = {7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase

    if (estimate >= above_two) begin
      digit = 3'sd2;
    end else if (estimate >= above_one) begin
      digit = 3'sd1;
    end else if (estimate >= above_zero) begin
      digit = 3'sd0;
    end else if (estimate >= above_minus_one) begin
      digit = -3'sd1;
    end else begin
      digit = -3'sd2;
    end
  end

  // SUBTRACT DIGIT TIMES DIVISOR
  // A positive digit adds the complement of its multiple, and the missing
  // one goes into the free low bit of the carry row.
  logic [2*P:0] multiple;
  logic [2*P:0] addend;
  logic         subtract;

  always_comb begin
    case (digit)
      3'sd2, -3'sd2: multiple = {1'b1, divisor, 1'b0};
      3'sd1, -3'sd1: multiple = {2'b01, divisor};
      default:       multiple = '0;
    endcase
  end

  assign subtract = digit > 3'sd0;
  assign addend   = subtract ? ~multiple : multiple;

  assign remainder_sum   = shifted_sum[2*P:0] ^ shifted_carry[2*P:0] ^ addend;
  assign remainder_carry = {(shifted_sum[2*P-1:0] & shifted_carry[2*P-1:0])
                          | (shifted_sum[2*P-1:0] & addend[2*P-1:0])
                          | (shifted_carry[2*P-1:0] & addend[2*P-1:0]), subtract};

endmodule
