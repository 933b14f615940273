// ------------------------------------------------------------------
// dpd_carry_save.sv  Carry-save reduction of many rows to two
// ------------------------------------------------------------------

module dpd_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level replaces every group of three rows by a sum row and a
  // carry row, and the module instantiates itself for the next level.
  // Bits above WIDTH are dropped, so the result is modulo 2^WIDTH.
  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int REST   = ROWS % 3;
    localparam int NEXT   = 2 * GROUPS + REST;

    logic [WIDTH-1:0] next_rows [NEXT];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = rows[3*g];
      assign b        = rows[3*g+1];
      assign c        = rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign next_rows[2*g]   = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    dpd_carry_save #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
