// ------------------------------------------------------------------
// dpd_basis.sv  Basis generator for the odd-order terms
// ------------------------------------------------------------------

module dpd_basis (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        en,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [11:0] phi1_i,
  output logic [11:0] phi1_q,
  output logic [11:0] phi2_i,
  output logic [11:0] phi2_q,
  output logic [11:0] phi3_i,
  output logic [11:0] phi3_q
);

  // ------------------------------------------------------------------
  // Partial-product rows
  // ------------------------------------------------------------------

  // A folded square keeps one of each pair x[i]x[j], doubled. Pairing the
  // distance j-i so that odd and even distances share a row packs the 136
  // bits into 9 rows, the height of the tallest column.
  function automatic int square_row(input int distance);
    if (distance == 0) begin
      return 0;
    end
    if (distance % 2 == 1) begin
      return (distance + 1) / 2;
    end
    return distance / 2 - 1;
  endfunction

  // Signed square without its constant -2^31. In the sum of two squares the
  // two constants add to 2^32 and vanish modulo 2^32.
  function automatic logic [8:0][31:0] signed_square_rows(input logic [15:0] x);
    logic [8:0][31:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[0][2*i] = x[i];
    end
    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 15; j++) begin
        rows[square_row(j-i)][i+j+1] = x[i] & x[j];
      end
    end
    // Sign row of the Baugh-Wooley form; the lowest bit absorbs its constant 2^16
    rows[8][16] = x[0] & x[15];
    rows[8][17] = ~(x[0] & x[15]);
    for (int i = 1; i < 15; i++) begin
      rows[square_row(15-i)][i+16] = ~(x[i] & x[15]);
    end
    return rows;
  endfunction

  function automatic logic [8:0][31:0] unsigned_square_rows(input logic [15:0] m);
    logic [8:0][31:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[0][2*i] = m[i];
    end
    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        rows[square_row(j-i)][i+j+1] = m[i] & m[j];
      end
    end
    return rows;
  endfunction

  // Signed x times unsigned m plus 2^18, modulo 2^33. x is recoded in
  // radix-4 Booth digits, so 8 rows of multiples of m and one constant row.
  function automatic logic [8:0][32:0] product_rows(input logic [15:0] x, input logic [15:0] m);
    logic [8:0][32:0] rows;
    logic [16:0]      digits;
    logic [16:0]      multiple;
    logic             one;
    logic             two;
    logic             negate;
    rows   = '0;
    digits = {x, 1'b0};
    for (int k = 0; k < 8; k++) begin
      one      = digits[2*k+1] ^ digits[2*k];
      two      = (digits[2*k+2] & ~digits[2*k+1] & ~digits[2*k]) | (~digits[2*k+2] & digits[2*k+1] & digits[2*k]);
      negate   = digits[2*k+2] & ~(digits[2*k+1] & digits[2*k]);
      multiple = ({1'b0, m} & {17{one}}) | ({m, 1'b0} & {17{two}});
      for (int i = 0; i < 17; i++) begin
        rows[k][2*k+i] = multiple[i] ^ negate;
      end
      // Sign of the row, inverted; its constant -2^17 goes to the last row
      rows[k][2*k+17] = ~negate;
      // Two's complement increment of a negated row, in a free slot of the next row
      if (k < 7) begin
        rows[k+1][2*k] = negate;
      end else begin
        rows[8][14] = negate;
      end
    end
    // Rounding 2^18 and the sign constants, sum of -2^(2k+17), modulo 2^33
    rows[8] = rows[8] | 33'h1_555a_0000;
    return rows;
  endfunction

  function automatic logic [11:0] saturate(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7ff;
  endfunction

  function automatic logic [15:0] clamp(input logic [16:0] shifted);
    return shifted[16] ? 16'hffff : shifted[15:0];
  endfunction

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  logic gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Input delay
  // ------------------------------------------------------------------

  // Stages 1 to 4 only delay the input, so that the generator fills the
  // fixed 10-stage slot of the main path. They sit where the data is
  // narrowest. Stages 5 to 8 carry x beside the magnitude terms.
  // Stage 4 feeds the power terms, so each half is a line of its own and
  // the output register of the first is stage 4 itself.
  logic [31:0] x_stage4;
  logic [31:0] x_stage8;

  dpd_delay_line #(
    .STAGES (4),
    .WIDTH  (32)
  ) u_input_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (en),
    .data_in    ({x_q, x_i}),
    .data_out   (x_stage4)
  );

  dpd_delay_line #(
    .STAGES (4),
    .WIDTH  (32)
  ) u_term_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (en),
    .data_in    (x_stage4),
    .data_out   (x_stage8)
  );

  // ------------------------------------------------------------------
  // Stages 5-6: m2 = min((xi^2 + xq^2 + 2^14) >> 15, 65535)
  // ------------------------------------------------------------------

  logic [8:0][31:0] power_i_rows;
  logic [8:0][31:0] power_q_rows;
  logic [31:0]      power_rows [18];
  logic [31:0]      power_sum;
  logic [31:0]      power_carry;
  logic [31:0]      power_sum_q;
  logic [31:0]      power_carry_q;
  logic [16:0]      power_rounded;
  logic [15:0]      m2 [6:8];

  assign power_i_rows = signed_square_rows(x_stage4[15:0]);
  assign power_q_rows = signed_square_rows(x_stage4[31:16]);

  // Rounding 2^14 in a free slot of the last row
  always_comb begin
    for (int row = 0; row < 9; row++) begin
      power_rows[row]   = power_i_rows[row];
      power_rows[row+9] = power_q_rows[row];
    end
    power_rows[8][14] = 1'b1;
  end

  dpd_carry_save #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_power_tree (
    .rows  (power_rows),
    .sum   (power_sum),
    .carry (power_carry)
  );

  assign power_rounded = 17'((power_sum_q + power_carry_q) >> 15);

  always_ff @(posedge gated_clk) begin
    power_sum_q   <= power_sum;
    power_carry_q <= power_carry;
    m2[6]         <= clamp(power_rounded);
    m2[7]         <= m2[6];
    m2[8]         <= m2[7];
  end

  // ------------------------------------------------------------------
  // Stages 7-8: m4 = min((m2^2 + 2^14) >> 15, 65535)
  // ------------------------------------------------------------------

  logic [8:0][31:0] square_folded;
  logic [31:0]      square_rows [9];
  logic [31:0]      square_sum;
  logic [31:0]      square_carry;
  logic [31:0]      square_sum_q;
  logic [31:0]      square_carry_q;
  logic [16:0]      square_rounded;
  logic [15:0]      m4;

  assign square_folded = unsigned_square_rows(m2[6]);

  // Rounding 2^14 in a free slot of the last row
  always_comb begin
    for (int row = 0; row < 9; row++) begin
      square_rows[row] = square_folded[row];
    end
    square_rows[8][14] = 1'b1;
  end

  dpd_carry_save #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  assign square_rounded = 17'((square_sum_q + square_carry_q) >> 15);

  always_ff @(posedge gated_clk) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
    m4             <= clamp(square_rounded);
  end

  // ------------------------------------------------------------------
  // Stages 9-10: cubic and fifth-order terms
  // ------------------------------------------------------------------

  // Term t: 0 cubic I, 1 cubic Q, 2 fifth I, 3 fifth Q
  logic [3:0][32:0] term_sum;
  logic [3:0][32:0] term_carry;
  logic [3:0][32:0] term_sum_q;
  logic [3:0][32:0] term_carry_q;
  logic [3:0][32:0] term_rounded;

  for (genvar term = 0; term < 4; term++) begin : g_term
    logic [15:0]      x_rail;
    logic [15:0]      magnitude;
    logic [8:0][32:0] product;
    logic [32:0]      rows [9];

    assign x_rail    = (term % 2 == 0) ? x_stage8[15:0] : x_stage8[31:16];
    assign magnitude = (term < 2) ? m2[8] : m4;
    assign product   = product_rows(x_rail, magnitude);

    for (genvar row = 0; row < 9; row++) begin : g_row
      assign rows[row] = product[row];
    end

    dpd_carry_save #(
      .ROWS  (9),
      .WIDTH (33)
    ) u_product_tree (
      .rows  (rows),
      .sum   (term_sum[term]),
      .carry (term_carry[term])
    );

    assign term_rounded[term] = term_sum_q[term] + term_carry_q[term];
  end

  always_ff @(posedge gated_clk) begin
    term_sum_q   <= term_sum;
    term_carry_q <= term_carry;
    phi1_i       <= saturate(term_rounded[0][32:19]);
    phi1_q       <= saturate(term_rounded[1][32:19]);
    phi2_i       <= saturate(term_rounded[2][32:19]);
    phi2_q       <= saturate(term_rounded[3][32:19]);
    phi3_i       <= phi1_i;
    phi3_q       <= phi1_q;
  end

endmodule
