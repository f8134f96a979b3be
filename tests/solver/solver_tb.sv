// Bit-exact check of sva_solver_array against the model's vectors under random advance stalls.
module solver_tb #(
  parameter int P = sva_pkg::OPERAND_BITS
);

  localparam int TAG_BITS = sva_pkg::TAG_BITS;
  localparam int LATENCY = 9 + (P + 3) / 2;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_REPORTS = 20;
  localparam int TIMEOUT_CYCLES = 400000;

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic advance;
  logic [1:0][31:0] in_g;
  logic [1:0][31:0] in_a;
  logic [1:0][31:0] in_b;
  logic [1:0] in_pass;
  logic [15:0] in_wmax;
  logic [TAG_BITS-1:0] in_tag;
  logic [1:0][31:0] out_y;
  logic [TAG_BITS-1:0] out_tag;
  logic [TAG_BITS-1:0] ahead_tag;
  logic [20:0] clamp_count;             // the bench's clamp cases check the counts

  sva_solver_array #(.P(P), .TAG_BITS(TAG_BITS)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_g      (in_g),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_pass   (in_pass),
    .in_wmax   (in_wmax),
    .in_tag    (in_tag),
    .out_y     (out_y),
    .out_tag   (out_tag),
    .ahead_tag (ahead_tag),
    .slot_config   ('0),
    .clamp_publish (1'b0),
    .clamp_count   (clamp_count)
  );

  always #1 clk = ~clk;

  // VECTORS
  // {pass, wmax, g, a, b, expected y}, pass in the low two bits of the first digit
  logic [275:0] vectors [MAX_VECTORS];
  logic [31:0] meta [3];
  int count;
  string cases;

  initial begin
    if (!(P == 10 || P == 12 || P == 14))
      $fatal(1, "FAIL solver_tb: no vector set for P = %0d", P);
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/solver";
    $readmemh({cases, "/meta.hex"}, meta);
    count = int'(meta[(P - 10) / 2]);
    if (count <= 0 || count > MAX_VECTORS)
      $fatal(1, "FAIL solver_tb: %0d vectors for P = %0d in %s", count, P, cases);
    $readmemh($sformatf("%s/vectors_p%0d.hex", cases, P), vectors, 0, count - 1);
  end

  // PRODUCER AND STALLS
  int next_vector;
  int stall_left;
  int burst_left;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      advance <= 1'b0;
      in_tag <= '0;
      next_vector <= 0;
      stall_left <= 0;
      burst_left <= 0;
    end else begin
      // Bursts of back-to-back advances, long stalls and single-cycle gaps
      if (burst_left > 0) begin
        advance <= 1'b1;
        burst_left <= burst_left - 1;
      end else if (stall_left > 0) begin
        advance <= 1'b0;
        stall_left <= stall_left - 1;
      end else begin
        case ($urandom_range(99))
          0, 1:    stall_left <= int'($urandom_range(40, 5));
          2, 3, 4: burst_left <= int'($urandom_range(200, 20));
          default: advance <= ($urandom_range(99) < 70);
        endcase
      end

      if (advance) begin
        if (next_vector < count && $urandom_range(99) >= 10) begin
          {in_pass, in_wmax, in_g, in_a, in_b} <= vectors[next_vector][273:64];
          in_tag <= {1'b1, (TAG_BITS - 1)'(next_vector)};
          next_vector <= next_vector + 1;
        end else begin
          // Empty beat with garbage data
          in_pass <= 2'($urandom);
          in_wmax <= 16'($urandom);
          in_g <= {$urandom, $urandom};
          in_a <= {$urandom, $urandom};
          in_b <= {$urandom, $urandom};
          in_tag <= {1'b0, (TAG_BITS - 1)'($urandom)};
        end
      end
    end
  end

  // REFERENCE TAG PIPELINE
  // Element k is what stage k + 1 of the array holds; only valid tags are compared.
  logic [TAG_BITS-1:0] expected_tag [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LATENCY; k++)
        expected_tag[k] <= '0;
    end else if (advance) begin
      expected_tag[0] <= in_tag;
      for (int k = 1; k < LATENCY; k++)
        expected_tag[k] <= expected_tag[k - 1];
    end
  end

  // COMPARE
  int checked;
  int failures;
  int reports;
  logic [TAG_BITS-1:0] last_tag;
  logic [63:0] expected_y;
  int index;
  int last_failed = -1;

  function automatic string show_beat(logic [63:0] beat);
    return $sformatf("lane0 (%0d, %0d) lane1 (%0d, %0d)",
                     $signed(beat[15:0]), $signed(beat[31:16]),
                     $signed(beat[47:32]), $signed(beat[63:48]));
  endfunction

  task automatic report(string message);
    failures++;
    if (reports < MAX_REPORTS)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    reports++;
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (out_tag[TAG_BITS-1] !== expected_tag[LATENCY-1][TAG_BITS-1]
          || (out_tag[TAG_BITS-1] && out_tag !== expected_tag[LATENCY-1]))
        report($sformatf("out_tag %h, expected %h", out_tag, expected_tag[LATENCY-1]));
      if (ahead_tag[TAG_BITS-1] !== expected_tag[LATENCY-2][TAG_BITS-1]
          || (ahead_tag[TAG_BITS-1] && ahead_tag !== expected_tag[LATENCY-2]))
        report($sformatf("ahead_tag %h, expected %h", ahead_tag, expected_tag[LATENCY-2]));

      // Every cycle a valid output is held, so held data is checked as well
      if (expected_tag[LATENCY-1][TAG_BITS-1]) begin
        index = int'(expected_tag[LATENCY-1][TAG_BITS-2:0]);
        expected_y = vectors[index][63:0];
        if (out_y !== expected_y && index != last_failed) begin
          last_failed = index;
          report($sformatf("vector %0d: pass %b wmax %h g %s a %s b %s: expected y %s (%h), got %s (%h)",
                           index, vectors[index][273:272], vectors[index][271:256],
                           show_beat(vectors[index][255:192]), show_beat(vectors[index][191:128]),
                           show_beat(vectors[index][127:64]), show_beat(expected_y), expected_y,
                           show_beat(out_y), out_y));
        end
        if (expected_tag[LATENCY-1] != last_tag)
          checked++;
        last_tag = expected_tag[LATENCY-1];
      end
    end
  end

  // RESET AND END
  initial begin
    last_tag = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (checked < count && cycle < TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (LATENCY + 4) @(posedge clk);

    if (checked != count)
      report($sformatf("%0d of %0d vectors reached the output", checked, count));
    if (failures == 0) begin
      $display("PASS solver_tb P=%0d LATENCY=%0d: %0d vectors from %s, %0d cycles",
               P, LATENCY, checked, cases, cycle);
      $finish;
    end else begin
      $display("FAIL solver_tb P=%0d LATENCY=%0d: %0d failures over %0d vectors from %s",
               P, LATENCY, failures, count, cases);
      $fatal(1, "solver_tb failed");
    end
  end

endmodule
