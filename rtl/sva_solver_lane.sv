// One solver lane: the SVA weight of a sample and the corrected sample.
module sva_solver_lane #(
  parameter int P = sva_pkg::OPERAND_BITS
) (
  input  logic        clk,            // gated clock of the array
  input  logic [31:0] in_g,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_pass,
  input  logic [15:0] clamp_wmax,     // wmax of the beat entering the clamp stage
  input  logic        clamp_valid,    // valid bit of the beat in the clamp stage
  output logic [31:0] out_y,
  output logic        clamp_hit
);

  localparam int DIGITS = (P + 3) / 2;

  // STAGE NUMBERS
  localparam int SUM         = 1;
  localparam int NORMALIZE   = 2;
  localparam int TREE        = 3;
  localparam int PRODUCT     = 4;
  localparam int SETUP       = 5;
  localparam int FIRST_DIGIT = 6;
  localparam int CLAMP       = FIRST_DIGIT + DIGITS;

  localparam int NUM_BITS      = 2 * P + 1;
  localparam int DEN_BITS      = 2 * P;
  localparam int QUOTIENT_BITS = 2 * DIGITS;
  localparam int SCALED_BITS   = 2 * P + 19;
  localparam int SHIFT_LIMIT   = P + 17;   // weight exponent 16, any quotient above zero overflows

  // CARRIED VALUES
  logic [31:0]                   g_sum_q;
  logic [1:0][16:0]              s_sum_q;      // s = a + b, I in [0]
  logic [31:0]                   g_clamp;      // g and s as the clamp stage holds them
  logic [1:0][16:0]              s_clamp;
  logic [CLAMP-1:SUM]            pass_q;
  logic [4:0]                    shift_clamp;  // weight exponent + P + 1
  logic [CLAMP-2:SETUP][2*P-2:0] divisor_q;

  sva_solver_delay #(
    .WIDTH  (66),
    .STAGES (CLAMP - SUM)
  ) u_sample_delay (
    .clk (clk),
    .in  ({g_sum_q, s_sum_q}),
    .out ({g_clamp, s_clamp})
  );

  // SUM
  logic [1:0][16:0] sum;

  for (genvar c = 0; c < 2; c++) begin : g_sum
    sva_solver_adder #(
      .WIDTH (17)
    ) u_add (
      .a   ({in_a[16*c+15], in_a[16*c +: 16]}),
      .b   ({in_b[16*c+15], in_b[16*c +: 16]}),
      .sum (sum[c])
    );
  end

  always_ff @(posedge clk) begin
    g_sum_q     <= in_g;
    s_sum_q     <= sum;
    pass_q[SUM] <= in_pass;
  end

  // NORMALIZE
  // Leading sign bits of I and Q together, so each pair keeps one shift.
  function automatic logic [4:0] leading_zeros(input logic [16:0] bits);
    leading_zeros = '0;
    for (int i = 0; i < 17; i++) begin
      if (bits[i]) begin
        leading_zeros = 5'(16 - i);
      end
    end
  endfunction

  logic [14:0]          g_change;
  logic [15:0]          s_change;
  logic [4:0]           g_lead;
  logic [4:0]           s_lead;
  logic [3:0]           g_lead_q;
  logic [4:0]           s_lead_q;
  logic [1:0][P-1:0]    g_norm_q;
  logic [1:0][P-1:0]    s_norm_q;

  assign g_change = (g_sum_q[15:1] ^ g_sum_q[14:0]) | (g_sum_q[31:17] ^ g_sum_q[30:16]);
  assign s_change = (s_sum_q[0][16:1] ^ s_sum_q[0][15:0]) | (s_sum_q[1][16:1] ^ s_sum_q[1][15:0]);
  assign g_lead   = leading_zeros({g_change, 2'b10});
  assign s_lead   = leading_zeros({s_change, 1'b1});

  always_ff @(posedge clk) begin
    g_lead_q    <= g_lead[3:0];
    s_lead_q    <= s_lead;
    g_norm_q[0] <= P'(16'(g_sum_q[15:0] << g_lead) >> (16 - P));
    g_norm_q[1] <= P'(16'(g_sum_q[31:16] << g_lead) >> (16 - P));
    s_norm_q[0] <= P'(17'(s_sum_q[0] << s_lead) >> (17 - P));
    s_norm_q[1] <= P'(17'(s_sum_q[1] << s_lead) >> (17 - P));
  end

  // PARTIAL PRODUCTS
  // Baugh-Wooley rows, so every row is positive and the sign corrections
  // collapse into one constant row. The num rows hold the complement of each
  // product bit, and their constant absorbs the rest of the negation, so the
  // tree sums to num = -(gp . sp) directly. The squares fold their symmetric
  // terms.
  logic [2*P:0][NUM_BITS-1:0] num_rows;
  logic [2*P:0][DEN_BITS-1:0] den_rows;
  logic [NUM_BITS-1:0]        num_sum, num_carry;
  logic [DEN_BITS-1:0]        den_sum, den_carry;
  logic [5:0]                 raw_shift;

  always_comb begin
    num_rows = '0;
    den_rows = '0;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < P; j++) begin
        for (int i = 0; i < P; i++) begin
          num_rows[c * P + j][i + j] = (g_norm_q[c][i] & s_norm_q[c][j]) ^ ((i == P - 1) == (j == P - 1));
        end
      end
      for (int i = 0; i < P; i++) begin
        den_rows[c * P + i][2 * i] = s_norm_q[c][i];
        for (int j = i + 1; j < P; j++) begin
          den_rows[c * P + i][i + j + 1] = (s_norm_q[c][i] & s_norm_q[c][j]) ^ (j == P - 1);
        end
      end
    end
    num_rows[2 * P]        = NUM_BITS'((1 << (2 * P)) + (1 << (P + 1)) - 2);
    den_rows[2 * P][P + 1] = 1'b1;
  end

  sva_solver_csa #(
    .ROWS  (2 * P + 1),
    .WIDTH (NUM_BITS)
  ) u_num_tree (
    .rows  (num_rows),
    .sum   (num_sum),
    .carry (num_carry)
  );

  sva_solver_csa #(
    .ROWS  (2 * P + 1),
    .WIDTH (DEN_BITS)
  ) u_den_tree (
    .rows  (den_rows),
    .sum   (den_sum),
    .carry (den_carry)
  );

  assign raw_shift = 6'(s_lead_q) - 6'(g_lead_q) + 6'd16;

  logic [NUM_BITS-1:0] num_sum_q, num_carry_q;
  logic [DEN_BITS-1:0] den_sum_q, den_carry_q;

  always_ff @(posedge clk) begin
    num_sum_q   <= num_sum;
    num_carry_q <= num_carry;
    den_sum_q   <= den_sum;
    den_carry_q <= den_carry;
  end

  sva_solver_delay #(
    .WIDTH  (5),
    .STAGES (CLAMP - TREE)
  ) u_shift_delay (
    .clk (clk),
    .in  ((raw_shift > 6'(SHIFT_LIMIT)) ? 5'(SHIFT_LIMIT) : 5'(raw_shift)),
    .out (shift_clamp)
  );

  // NUM AND DEN
  logic [NUM_BITS-1:0] num, num_q;
  logic [DEN_BITS-1:0] den, den_q;

  sva_solver_adder #(
    .WIDTH (NUM_BITS)
  ) u_num_add (
    .a   (num_sum_q),
    .b   (num_carry_q),
    .sum (num)
  );

  sva_solver_adder #(
    .WIDTH (DEN_BITS)
  ) u_den_add (
    .a   (den_sum_q),
    .b   (den_carry_q),
    .sum (den)
  );

  always_ff @(posedge clk) begin
    num_q <= num;
    den_q <= den;
  end

  // DIVIDER SETUP
  // Den is shifted up to its leading one and num by the same amount, which
  // leaves the quotient unchanged. Num is at most (1 + sqrt 2) den, so num / 4
  // starts inside the 2/3 convergence range of the digit set.
  logic [1:0]     den_lead;
  logic           num_positive;
  logic [2*P+2:0] dividend_q;                 // 4w of the first step

  assign den_lead = den_q[DEN_BITS-1] ? 2'd0 :
                    den_q[DEN_BITS-2] ? 2'd1 :
                    den_q[DEN_BITS-3] ? 2'd2 : 2'd3;
  assign num_positive = ~num_q[NUM_BITS-1] & (|num_q);

  always_ff @(posedge clk) begin
    divisor_q[SETUP] <= (2*P-1)'(den_q << den_lead);
    dividend_q       <= (2*P+3)'({{2{num_q[NUM_BITS-1]}}, num_q} << den_lead);
  end

  // QUOTIENT DIGITS
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2*P+2:0]    shifted_sum, shifted_carry;
    // The sign of the first digit is not needed, because its quotient is
    // only used when the dividend is positive.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [2:0] digit;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2*P:0]      remainder_sum, remainder_carry;
    logic [2*P:0]      remainder_sum_q, remainder_carry_q;
    logic [2*j+1:0]    quotient_q;                 // Q
    logic [2*j+1:0]    quotient_minus_q;           // Q - 1

    if (j == 0) begin : g_first
      assign shifted_sum   = dividend_q;
      assign shifted_carry = '0;

      always_ff @(posedge clk) begin
        quotient_q       <= digit[1:0];
        quotient_minus_q <= digit[1:0] - 2'd1;
      end
    end else begin : g_next
      assign shifted_sum   = {g_digit[j-1].remainder_sum_q, 2'b00};
      assign shifted_carry = {g_digit[j-1].remainder_carry_q, 2'b00};

      // On-the-fly conversion
      always_ff @(posedge clk) begin
        quotient_q       <= {(digit >= 0) ? g_digit[j-1].quotient_q : g_digit[j-1].quotient_minus_q,
                             digit[1:0]};
        quotient_minus_q <= {(digit > 0) ? g_digit[j-1].quotient_q : g_digit[j-1].quotient_minus_q,
                             digit[1:0] - 2'd1};
      end
    end

    sva_solver_srt_step #(
      .P (P)
    ) u_step (
      .shifted_sum     (shifted_sum),
      .shifted_carry   (shifted_carry),
      .divisor         (divisor_q[FIRST_DIGIT + j - 1]),
      .digit           (digit),
      .remainder_sum   (remainder_sum),
      .remainder_carry (remainder_carry)
    );

    always_ff @(posedge clk) begin
      remainder_sum_q   <= remainder_sum;
      remainder_carry_q <= remainder_carry;
    end
  end

  // CORRECTION, SCALING, CLAMP
  // Q and Q - 1 are both scaled and clamped, and the sign of the final
  // remainder picks one only after the register. Left in one stage, ABC
  // merges the two clamps behind the sign and the stage misses timing.
  function automatic logic [16:0] scale(input logic [P+1:0] value, input logic [4:0] shift);
    logic [SCALED_BITS-1:0] wide;
    wide  = SCALED_BITS'(value) << shift;
    scale = {|(wide >> (P + 17)), 16'(wide >> (P + 1))};
  endfunction

  logic             remainder_negative;
  logic             remainder_negative_q;
  logic [1:0][16:0] scaled;                   // overflow and window, Q in [0], Q - 1 in [1]
  logic [1:0]       above_wmax;
  logic [1:0][15:0] candidate_q;              // weight from Q and from Q - 1

  sva_solver_adder #(
    .WIDTH (2 * P + 1),
    .LOW   (2 * P)
  ) u_remainder_sign (
    .a   (g_digit[DIGITS-1].remainder_sum_q),
    .b   (g_digit[DIGITS-1].remainder_carry_q),
    .sum (remainder_negative)
  );

  assign scaled[0] = scale((P+2)'(g_digit[DIGITS-1].quotient_q >> (QUOTIENT_BITS - P - 2)), shift_clamp);
  assign scaled[1] = scale((P+2)'(g_digit[DIGITS-1].quotient_minus_q >> (QUOTIENT_BITS - P - 2)), shift_clamp);

  for (genvar k = 0; k < 2; k++) begin : g_candidate
    // Window above wmax when window + ~wmax carries out
    sva_solver_adder #(
      .WIDTH (17),
      .LOW   (16)
    ) u_compare (
      .a   ({1'b0, scaled[k][15:0]}),
      .b   ({1'b0, ~clamp_wmax}),
      .sum (above_wmax[k])
    );

    always_ff @(posedge clk) begin
      if (pass_q[CLAMP-1]) begin
        candidate_q[k] <= '0;
      end else if (scaled[k][16] || above_wmax[k]) begin
        candidate_q[k] <= clamp_wmax;
      end else begin
        candidate_q[k] <= scaled[k][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    remainder_negative_q <= remainder_negative;
  end

  // CLAMP FLAGS
  // Each candidate keeps its own flag, because the remainder sign picks Q or
  // Q - 1 only after the clamp register.
  logic [1:0] clamp_flag_q;                   // weight from Q and from Q - 1 replaced by wmax
  logic       clamp_hit_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      clamp_flag_q[k] <= ~pass_q[CLAMP-1] & (scaled[k][16] | above_wmax[k]);
    end
    clamp_hit_q <= clamp_valid & (remainder_negative_q ? clamp_flag_q[1] : clamp_flag_q[0]);
  end

  assign clamp_hit = clamp_hit_q;

  // WEIGHT TIMES SUM
  // The rows give W s + g 2^16 + 2^15, so bits 33:16 of their total are
  // g + r before saturation.
  logic [15:0]            weight;
  logic [1:0][17:0][33:0] output_rows;
  logic [1:0][33:0]       product_sum, product_carry;
  logic [1:0][33:0]       product_sum_q, product_carry_q;

  assign weight = remainder_negative_q ? candidate_q[1] : candidate_q[0];

  always_comb begin
    output_rows = '0;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 17; i++) begin
          output_rows[c][j][i + j] = (weight[j] & s_clamp[c][i]) ^ (i == 16);
        end
      end
      for (int i = 0; i < 16; i++) begin
        output_rows[c][16][16 + i] = g_clamp[16 * c + i] ^ (i == 15);
      end
      output_rows[c][17][33] = 1'b1;
      output_rows[c][17][31] = 1'b1;
      output_rows[c][17][16] = 1'b1;
      output_rows[c][17][15] = 1'b1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    sva_solver_csa #(
      .ROWS  (18),
      .WIDTH (34)
    ) u_output_tree (
      .rows  (output_rows[c]),
      .sum   (product_sum[c]),
      .carry (product_carry[c])
    );
  end

  always_ff @(posedge clk) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
  end

  // ROUND
  logic [1:0][17:0] rounded, rounded_q;

  for (genvar c = 0; c < 2; c++) begin : g_round
    sva_solver_adder #(
      .WIDTH (34),
      .LOW   (16)
    ) u_add (
      .a   (product_sum_q[c]),
      .b   (product_carry_q[c]),
      .sum (rounded[c])
    );
  end

  always_ff @(posedge clk) begin
    rounded_q <= rounded;
  end

  // SATURATE
  logic [1:0][15:0] y_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rounded_q[c][17:15] == 3'b000 || rounded_q[c][17:15] == 3'b111) begin
        y_q[c] <= rounded_q[c][15:0];
      end else begin
        y_q[c] <= {rounded_q[c][17], {15{~rounded_q[c][17]}}};
      end
    end
  end

  assign out_y = y_q;

  // PASS FLAG AND DIVISOR
  always_ff @(posedge clk) begin
    for (int stage = NORMALIZE; stage <= PRODUCT; stage++) begin
      pass_q[stage] <= pass_q[stage-1];
    end
    pass_q[SETUP] <= pass_q[PRODUCT] | ~num_positive;
    for (int stage = FIRST_DIGIT; stage < CLAMP; stage++) begin
      pass_q[stage] <= pass_q[stage-1];
    end

    for (int stage = FIRST_DIGIT; stage <= CLAMP - 2; stage++) begin
      divisor_q[stage] <= divisor_q[stage-1];
    end
  end

endmodule
