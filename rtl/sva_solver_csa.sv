// Carry-save reduction of a stack of rows to one sum row and one carry row.
module sva_solver_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS - 3 * GROUPS;
  localparam int NEXT   = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : g_done
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // 3:2 COMPRESSORS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x, y, z;

      assign x = rows[3 * group];
      assign y = rows[3 * group + 1];
      assign z = rows[3 * group + 2];

      assign reduced[2 * group]     = x ^ y ^ z;
      assign reduced[2 * group + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0])
                                     | (x[WIDTH-2:0] & z[WIDTH-2:0])
                                     | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    // ROWS LEFT OVER
    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign reduced[2 * GROUPS + row] = rows[3 * GROUPS + row];
    end

    sva_solver_csa #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
