// ------------------------------------------------------------------
// dpd_weighting.sv  Complex weighting and sum of the basis terms
// ------------------------------------------------------------------

module dpd_weighting (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [11:0] phi1_i,
  input  logic [11:0] phi1_q,
  input  logic [11:0] phi2_i,
  input  logic [11:0] phi2_q,
  input  logic [11:0] phi3_i,
  input  logic [11:0] phi3_q,
  input  logic [95:0] coef,
  output logic [15:0] u_i,
  output logic [15:0] u_q
);

  localparam int TERMS = 3;
  localparam int ROWS  = 4 * TERMS + 1;
  localparam int WIDTH = 30;

  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------

  logic signed [11:0] phi_i    [TERMS];
  logic signed [11:0] phi_q    [TERMS];
  logic signed [15:0] weight_i [TERMS];
  logic signed [15:0] weight_q [TERMS];

  assign phi_i[0] = phi1_i;
  assign phi_q[0] = phi1_q;
  assign phi_i[1] = phi2_i;
  assign phi_q[1] = phi2_q;
  assign phi_i[2] = phi3_i;
  assign phi_q[2] = phi3_q;

  for (genvar k = 0; k < TERMS; k++) begin : g_weight
    assign weight_i[k] = coef[32*k +: 16];
    assign weight_q[k] = coef[32*k+16 +: 16];
  end

  // ------------------------------------------------------------------
  // Stage 11, partial products
  // ------------------------------------------------------------------

  // Each 16x12 product is split on the basis term into a low part
  // (bits 5:0, unsigned) and a high part (bits 11:6, signed).
  logic signed [21:0] low_ii  [TERMS];
  logic signed [21:0] high_ii [TERMS];
  logic signed [21:0] low_qq  [TERMS];
  logic signed [21:0] high_qq [TERMS];
  logic signed [21:0] low_iq  [TERMS];
  logic signed [21:0] high_iq [TERMS];
  logic signed [21:0] low_qi  [TERMS];
  logic signed [21:0] high_qi [TERMS];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < TERMS; k++) begin
      low_ii[k]  <= weight_i[k] * signed'({1'b0, phi_i[k][5:0]});
      high_ii[k] <= weight_i[k] * signed'(phi_i[k][11:6]);
      low_qq[k]  <= weight_q[k] * signed'({1'b0, phi_q[k][5:0]});
      high_qq[k] <= weight_q[k] * signed'(phi_q[k][11:6]);
      low_iq[k]  <= weight_i[k] * signed'({1'b0, phi_q[k][5:0]});
      high_iq[k] <= weight_i[k] * signed'(phi_q[k][11:6]);
      low_qi[k]  <= weight_q[k] * signed'({1'b0, phi_i[k][5:0]});
      high_qi[k] <= weight_q[k] * signed'(phi_i[k][11:6]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 12, sum of the partial products in carry-save form
  // ------------------------------------------------------------------

  // A signed partial product x is written as {~x[21], x[20:0]} - 2^21,
  // and -x-1 as {x[21], ~x[20:0]} - 2^21, so that no row needs sign
  // extension. The offsets and the rounding sit in the last row.
  localparam int               ROUNDING    = 1 << 8;
  localparam int               LOW_OFFSET  = 1 << 21;
  localparam int               HIGH_OFFSET = 1 << 27;
  localparam int               LOW_NEGATE  = 1;
  localparam int               HIGH_NEGATE = 1 << 6;
  localparam logic [WIDTH-1:0] OFFSET_I    = WIDTH'(ROUNDING + TERMS * (LOW_NEGATE + HIGH_NEGATE
                                                    - 2 * LOW_OFFSET - 2 * HIGH_OFFSET));
  localparam logic [WIDTH-1:0] OFFSET_Q    = WIDTH'(ROUNDING - TERMS * (2 * LOW_OFFSET + 2 * HIGH_OFFSET));

  logic [WIDTH-1:0] rows_i [ROWS];
  logic [WIDTH-1:0] rows_q [ROWS];

  for (genvar k = 0; k < TERMS; k++) begin : g_rows
    assign rows_i[4*k]   = WIDTH'({~low_ii[k][21], low_ii[k][20:0]});
    assign rows_i[4*k+1] = WIDTH'({low_qq[k][21], ~low_qq[k][20:0]});
    assign rows_i[4*k+2] = WIDTH'({~high_ii[k][21], high_ii[k][20:0]}) << 6;
    assign rows_i[4*k+3] = WIDTH'({high_qq[k][21], ~high_qq[k][20:0]}) << 6;

    assign rows_q[4*k]   = WIDTH'({~low_iq[k][21], low_iq[k][20:0]});
    assign rows_q[4*k+1] = WIDTH'({~low_qi[k][21], low_qi[k][20:0]});
    assign rows_q[4*k+2] = WIDTH'({~high_iq[k][21], high_iq[k][20:0]}) << 6;
    assign rows_q[4*k+3] = WIDTH'({~high_qi[k][21], high_qi[k][20:0]}) << 6;
  end

  assign rows_i[ROWS-1] = OFFSET_I;
  assign rows_q[ROWS-1] = OFFSET_Q;

  logic [WIDTH-1:0] reduced_sum_i;
  logic [WIDTH-1:0] reduced_carry_i;
  logic [WIDTH-1:0] reduced_sum_q;
  logic [WIDTH-1:0] reduced_carry_q;

  dpd_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_carry_save_i (
    .rows  (rows_i),
    .sum   (reduced_sum_i),
    .carry (reduced_carry_i)
  );

  dpd_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_carry_save_q (
    .rows  (rows_q),
    .sum   (reduced_sum_q),
    .carry (reduced_carry_q)
  );

  logic [WIDTH-1:0] partial_sum_i;
  logic [WIDTH-1:0] partial_carry_i;
  logic [WIDTH-1:0] partial_sum_q;
  logic [WIDTH-1:0] partial_carry_q;

  always_ff @(posedge gated_clk) begin
    partial_sum_i   <= reduced_sum_i;
    partial_carry_i <= reduced_carry_i;
    partial_sum_q   <= reduced_sum_q;
    partial_carry_q <= reduced_carry_q;
  end

  // ------------------------------------------------------------------
  // Stage 13, final add and scaling
  // ------------------------------------------------------------------

  logic signed [20:0] scaled_next_i;
  logic signed [20:0] scaled_next_q;
  logic        [8:0]  unused_fraction_i;
  logic        [8:0]  unused_fraction_q;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  assign {scaled_next_i, unused_fraction_i} = partial_sum_i + partial_carry_i;
  assign {scaled_next_q, unused_fraction_q} = partial_sum_q + partial_carry_q;

  always_ff @(posedge gated_clk) begin
    scaled_i <= scaled_next_i;
    scaled_q <= scaled_next_q;
  end

  // ------------------------------------------------------------------
  // Stage 14, saturation
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (scaled_i > 21'sd32767) begin
      u_i <= 16'h7fff;
    end else if (scaled_i < -21'sd32768) begin
      u_i <= 16'h8000;
    end else begin
      u_i <= scaled_i[15:0];
    end

    if (scaled_q > 21'sd32767) begin
      u_q <= 16'h7fff;
    end else if (scaled_q < -21'sd32768) begin
      u_q <= 16'h8000;
    end else begin
      u_q <= scaled_q[15:0];
    end
  end

endmodule
