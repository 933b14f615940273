// ------------------------------------------------------------------
// dpd_analysis_filter.sv  Decimating low-pass shared by four rails
// ------------------------------------------------------------------

module dpd_analysis_filter (
  input  logic        clk,
  input  logic [1:0]  rotation,
  input  logic [15:0] a_i,
  input  logic [15:0] a_q,
  input  logic [15:0] b_i,
  input  logic [15:0] b_q,
  output logic [63:0] word
);

  localparam int RAILS  = 4;
  localparam int TAPS   = 43;
  localparam int PAIRS  = 21;
  localparam int DIGITS = 14;
  localparam int WIDTH  = 33;
  localparam int SHIFT  = 16;

  // Coefficients h[0] to h[21] of the actuator's low-pass applied twice;
  // h[42-k] = h[k], sum of all taps 65536
  localparam int H [PAIRS+1] = '{
       2,    4,    6,    6,   -1,  -20,
     -56, -108, -168, -213, -209, -107,
     146,  595, 1265, 2147, 3190, 4304,
    5369, 6254, 6840, 7044
  };

  // ------------------------------------------------------------------
  // Canonical signed digits of the coefficients
  // ------------------------------------------------------------------

  function automatic int csd_digit(input int value, input int position);
    int remaining;
    int digit;
    remaining = value;
    digit     = 0;
    for (int i = 0; i <= position; i++) begin
      if (remaining % 2 == 0) begin
        digit = 0;
      end else begin
        digit = 2 - (remaining % 4 + 4) % 4;
      end
      remaining = (remaining - digit) / 2;
    end
    return digit;
  endfunction

  // Row of a digit, counting the non-zero digits before it
  function automatic int csd_row(input int coefficient, input int position);
    int count;
    count = 0;
    for (int k = 0; k <= PAIRS; k++) begin
      for (int p = 0; p < DIGITS; p++) begin
        if (k < coefficient || (k == coefficient && p < position)) begin
          count += (csd_digit(H[k], p) != 0) ? 1 : 0;
        end
      end
    end
    return count;
  endfunction

  // Constant row: offsets of the unsigned row forms and the rounding
  function automatic logic [WIDTH-1:0] csd_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << (SHIFT - 1);
    for (int k = 0; k <= PAIRS; k++) begin
      for (int p = 0; p < DIGITS; p++) begin
        if (csd_digit(H[k], p) != 0) begin
          total -= WIDTH'(1) << (16 + p);
        end
        if (csd_digit(H[k], p) < 0) begin
          total += WIDTH'(1) << p;
        end
      end
    end
    return total;
  endfunction

  // Evaluated at elaboration, so that a simulator does not run the
  // digit loops in every cycle
  localparam int               ROWS         = csd_row(PAIRS + 1, 0) + 1;
  localparam int               ROWS_LOW     = ROWS / 2;
  localparam int               ROWS_HIGH    = ROWS - ROWS_LOW;
  localparam logic [WIDTH-1:0] CONSTANT_ROW = csd_constant();

  // ------------------------------------------------------------------
  // Stagger, rail r enters r cycles late
  // ------------------------------------------------------------------

  // Rail r is evaluated r cycles after rail 0, so delaying its input by r
  // puts the same output index in every evaluated window.
  //
  // Every delay and tap register holds the complement of the one before it.
  // The kit's flops have an inverted output only, and a register kept at its
  // own polarity would need an inverter behind every stage of these lines.
  logic signed [15:0] a_q_late;
  logic signed [15:0] b_i_late [2];
  logic signed [15:0] b_q_late [3];
  logic signed [15:0] rail [RAILS];

  always_ff @(posedge clk) begin
    a_q_late    <= ~a_q;
    b_i_late[0] <= ~b_i;
    b_i_late[1] <= ~b_i_late[0];
    b_q_late[0] <= ~b_q;
    b_q_late[1] <= ~b_q_late[0];
    b_q_late[2] <= ~b_q_late[1];
  end

  assign rail[0] = a_i;
  assign rail[1] = ~a_q_late;
  assign rail[2] = b_i_late[1];
  assign rail[3] = ~b_q_late[2];

  // ------------------------------------------------------------------
  // Rotating tap lines
  // ------------------------------------------------------------------

  // Line l holds rail (l + rotation) mod 4, and every tap moves to the next
  // line as the rotation steps, so line 0 always holds the rail under
  // evaluation. Tap 0 is the rail input itself, odd taps hold complements,
  // and only line 0 needs tap 42.
  logic signed [15:0] newest [RAILS];
  logic signed [15:0] tap    [RAILS][1:TAPS-2];
  logic signed [15:0] oldest;

  for (genvar l = 0; l < RAILS; l++) begin : g_line
    assign newest[l] = rail[2'(l) + rotation];

    always_ff @(posedge clk) begin
      tap[l][1] <= ~newest[(l + 1) % RAILS];
      for (int t = 2; t < TAPS - 1; t++) begin
        tap[l][t] <= ~tap[(l + 1) % RAILS][t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest <= ~tap[1][TAPS-2];
  end

  // ------------------------------------------------------------------
  // Symmetric pre-add of line 0
  // ------------------------------------------------------------------

  logic signed [15:0] window [TAPS];
  logic signed [16:0] pair   [PAIRS];

  assign window[0] = newest[0];

  for (genvar t = 1; t < TAPS - 1; t++) begin : g_window
    assign window[t] = (t % 2 == 1) ? ~tap[0][t] : tap[0][t];
  end

  assign window[TAPS-1] = oldest;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair[k] <= 17'(window[k]) + 17'(window[TAPS-1-k]);
    end
  end

  // ------------------------------------------------------------------
  // Constant products in carry-save form
  // ------------------------------------------------------------------

  // The centre sample of the window in the pair cycle sits in line 3, tap 22, one cycle later
  logic signed [16:0] operand [PAIRS+1];

  for (genvar k = 0; k < PAIRS; k++) begin : g_operand
    assign operand[k] = pair[k];
  end

  assign operand[PAIRS] = 17'(tap[RAILS-1][PAIRS+1]);

  // A signed operand x is written as {~x[16], x[15:0]} - 2^16, and -x-1
  // as {x[16], ~x[15:0]} - 2^16, so that every row is unsigned and has
  // no sign extension. The offsets sit in the constant row.
  logic [WIDTH-1:0] rows [ROWS];

  for (genvar k = 0; k <= PAIRS; k++) begin : g_coefficient
    for (genvar p = 0; p < DIGITS; p++) begin : g_digit
      localparam int DIGIT = csd_digit(H[k], p);
      localparam int ROW   = csd_row(k, p);

      if (DIGIT > 0) begin : g_add
        assign rows[ROW] = WIDTH'({~operand[k][16], operand[k][15:0]}) << p;
      end else if (DIGIT < 0) begin : g_subtract
        assign rows[ROW] = WIDTH'({operand[k][16], ~operand[k][15:0]}) << p;
      end
    end
  end

  assign rows[ROWS-1] = CONSTANT_ROW;

  // The rows are split into two trees of equal depth, each shallower than
  // one tree of all rows, and their four outputs are compressed in the next stage.
  logic [WIDTH-1:0] rows_low  [ROWS_LOW];
  logic [WIDTH-1:0] rows_high [ROWS_HIGH];
  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH-1:0] high_carry;

  for (genvar r = 0; r < ROWS_LOW; r++) begin : g_rows_low
    assign rows_low[r] = rows[r];
  end

  for (genvar r = 0; r < ROWS_HIGH; r++) begin : g_rows_high
    assign rows_high[r] = rows[ROWS_LOW + r];
  end

  dpd_carry_save #(
    .ROWS  (ROWS_LOW),
    .WIDTH (WIDTH)
  ) u_carry_save_low (
    .rows  (rows_low),
    .sum   (low_sum),
    .carry (low_carry)
  );

  dpd_carry_save #(
    .ROWS  (ROWS_HIGH),
    .WIDTH (WIDTH)
  ) u_carry_save_high (
    .rows  (rows_high),
    .sum   (high_sum),
    .carry (high_carry)
  );

  logic [WIDTH-1:0] half [4];

  always_ff @(posedge clk) begin
    half[0] <= low_sum;
    half[1] <= low_carry;
    half[2] <= high_sum;
    half[3] <= high_carry;
  end

  // ------------------------------------------------------------------
  // Compression of the two trees
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  dpd_carry_save #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_carry_save_join (
    .rows  (half),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= product_sum;
    partial_carry <= product_carry;
  end

  // ------------------------------------------------------------------
  // Final add, scaling and saturation into the word
  // ------------------------------------------------------------------

  logic signed [16:0]       scaled;
  logic        [SHIFT-1:0]  unused_fraction;
  logic        [15:0] filtered;

  assign {scaled, unused_fraction} = partial_sum + partial_carry;

  always_comb begin
    if (scaled > 17'sd32767) begin
      filtered = 16'h7fff;
    end else if (scaled < -17'sd32768) begin
      filtered = 16'h8000;
    end else begin
      filtered = scaled[15:0];
    end
  end

  // Rails leave in the order a_i, a_q, b_i, b_q, so after the fourth the word is {b_q, b_i, a_q, a_i}
  always_ff @(posedge clk) begin
    word <= {filtered, word[63:16]};
  end

endmodule
