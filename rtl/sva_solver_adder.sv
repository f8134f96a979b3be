// Kogge-Stone adder for the solver's carry-propagate steps.
module sva_solver_adder #(
  parameter int WIDTH = 8,
  parameter int LOW   = 0                // sum bits below LOW are not needed
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  // The prefix network is written out, because ABC folds a plain "+" into
  // a near-ripple chain when the flow's delay target looks loose to it.
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  always_comb begin
    group_generate  = a & b;
    group_propagate = a ^ b;
    for (int distance = 1; distance < WIDTH; distance = 2 * distance) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
  end

  assign sum = (WIDTH - LOW)'((a ^ b ^ {group_generate[WIDTH-2:0], 1'b0}) >> LOW);

endmodule
