// Delay line of STAGES registers for values that ride along the solver pipeline.
module sva_solver_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Every other register holds the complement. The library flop has only an
  // inverted output, so a plain chain would need an inverter per bit and stage.
  logic [STAGES:1][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[1] <= in;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_q[stage] <= ~stage_q[stage-1];
    end
  end

  assign out = (STAGES % 2 == 0) ? ~stage_q[STAGES] : stage_q[STAGES];

endmodule
