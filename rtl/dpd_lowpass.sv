// ------------------------------------------------------------------
// dpd_lowpass.sv  Linear-phase 23-tap low-pass filter, one rail
// ------------------------------------------------------------------

module dpd_lowpass (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [15:0] sample,
  output logic [15:0] filtered
);

  localparam int TAPS   = 23;
  localparam int PAIRS  = 11;
  localparam int DIGITS = 14;
  localparam int WIDTH  = 32;

  // Coefficients h[0] to h[11]; h[22-k] = h[k], sum of all taps 32768
  localparam int H [PAIRS+1] = '{
    -83,  -159, -210, -168,
     43,   480,  1153, 2010,
     2933, 3765, 4344, 4552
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

  // Index of the row for a digit, counting the non-zero digits before it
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
    total = WIDTH'(1 << 14);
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
  localparam logic [WIDTH-1:0] CONSTANT_ROW = csd_constant();

  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Tap line
  // ------------------------------------------------------------------

  // tap[0] is the mixer output register (stage 17); tap[k] is k samples older.
  logic signed [15:0] tap [TAPS];

  assign tap[0] = sample;

  always_ff @(posedge gated_clk) begin
    for (int k = 1; k < TAPS; k++) begin
      tap[k] <= tap[k-1];
    end
  end

  // ------------------------------------------------------------------
  // Stage 18, symmetric pre-add
  // ------------------------------------------------------------------

  logic signed [16:0] pair [PAIRS];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair[k] <= 17'(tap[k]) + 17'(tap[TAPS-1-k]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 19, constant products in carry-save form
  // ------------------------------------------------------------------

  // The centre sample needs no register of its own: after the advance
  // that loads pair[], the centre tap has moved on to tap[PAIRS+1].
  logic signed [16:0] operand [PAIRS+1];

  for (genvar k = 0; k < PAIRS; k++) begin : g_operand
    assign operand[k] = pair[k];
  end

  assign operand[PAIRS] = 17'(tap[PAIRS+1]);

  // A signed operand x is written as {~x[16], x[15:0]} - 2^16, and -x-1
  // as {x[16], ~x[15:0]} - 2^16, so that every row is unsigned and has
  // no sign extension. The offsets sit in the constant row.
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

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

  dpd_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_carry_save (
    .rows  (rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_ff @(posedge gated_clk) begin
    partial_sum   <= product_sum;
    partial_carry <= product_carry;
  end

  // ------------------------------------------------------------------
  // Stage 20, final add, scaling and saturation
  // ------------------------------------------------------------------

  logic signed [16:0] scaled;
  logic        [14:0] unused_fraction;

  assign {scaled, unused_fraction} = partial_sum + partial_carry;

  always_ff @(posedge gated_clk) begin
    if (scaled > 17'sd32767) begin
      filtered <= 16'h7fff;
    end else if (scaled < -17'sd32768) begin
      filtered <= 16'h8000;
    end else begin
      filtered <= scaled[15:0];
    end
  end

endmodule
