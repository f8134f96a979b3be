module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] word;
  logic [63:0]  noise = 64'hD1B5_4A32_D192_ED03;
  string        path;

  initial path = $sformatf("%m");

  // An idle edge leaves garbage on rd_out, so that a design reading it
  // after an idle cycle fails in a two-state simulator.
  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      noise = sva_tb_pkg::xorshift(noise);
      word  = {noise, ~noise};
    end

    // Stuck bit on the read data
    if (sva_tb_pkg::stuck_enable && sva_tb_pkg::contains(path, sva_tb_pkg::stuck_instance))
      word[sva_tb_pkg::stuck_bit % 128] = sva_tb_pkg::stuck_value;

    rd_out <= word;
  end

  // Contents digest and the test mode watch
  int unsigned answered = 0;
  logic [63:0] digest;
  int unsigned nonzero;

  always @(posedge clk) begin
    if (sva_tb_pkg::test_mode_watch && ce_in) sva_tb_pkg::test_mode_enables++;
    if (answered != sva_tb_pkg::contents_request) begin
      digest  = '0;
      nonzero = 0;
      for (int address = 0; address < 256; address++) begin
        digest = sva_tb_pkg::digest_word(digest, 128'(mem[address]));
        if (mem[address] != '0) nonzero++;
      end
      sva_tb_pkg::contents_digest[path]  = digest;
      sva_tb_pkg::contents_nonzero[path] = nonzero;
      sva_tb_pkg::contents_answer[path]  = sva_tb_pkg::contents_request;
      answered = sva_tb_pkg::contents_request;
    end
  end

endmodule
