// ------------------------------------------------------------------
// dpd_gain_estimate.sv  Loop gain correlation and inverse gain estimate
// ------------------------------------------------------------------

module dpd_gain_estimate (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ident_rst_n,
  input  logic        sample,
  input  logic        accumulate,
  input  logic        clear,
  input  logic        finish,
  input  logic        cfg_gain_track,
  input  logic [31:0] cfg_gain,
  input  logic [15:0] xa_i,
  input  logic [15:0] xa_q,
  input  logic [15:0] ya_i,
  input  logic [15:0] ya_q,
  output logic [31:0] gain_used,
  output logic        busy
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic               product_clk;
  logic               accumulator_clk;
  logic               carry_clk;
  logic               hold_clk;
  logic               estimate_clk;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [7:0]  y_i_high;
  logic signed [7:0]  y_q_high;
  logic signed [8:0]  y_i_low;
  logic signed [8:0]  y_q_low;

  logic signed [24:0] a_high;
  logic signed [24:0] a_low;
  logic signed [24:0] b_high;
  logic signed [24:0] b_low;
  logic signed [16:0] p_high;
  logic signed [17:0] p_middle;
  logic signed [17:0] p_low;

  logic signed [41:0] a_term_high;
  logic signed [41:0] a_term_low;
  logic signed [41:0] b_term_high;
  logic signed [41:0] b_term_low;
  logic signed [41:0] p_term_high;
  logic signed [41:0] p_term_middle;
  logic signed [41:0] p_term_low;
  logic               carry_step;
  logic               carry_clear;
  logic [1:0]         a_carry;
  logic [1:0]         b_carry;
  logic [1:0]         p_carry;
  logic [20:0]        a_upper;
  logic [20:0]        b_upper;
  logic [20:0]        p_upper;
  logic [20:0]        a_sum_low;
  logic [20:0]        b_sum_low;
  logic [20:0]        p_sum_low;
  logic [20:0]        a_sum_high;
  logic [20:0]        b_sum_high;
  logic [20:0]        p_sum_high;

  logic signed [41:0] a_sum;
  logic signed [41:0] b_sum;
  logic signed [41:0] p_sum;

  logic               divide_start;
  logic               second_start;
  logic               second_phase;
  logic [15:0]        divide_quotient;
  logic               divide_done;
  logic               divide_busy;
  logic [15:0]        hold_i;
  logic [31:0]        estimate;
  logic               estimate_valid;

  // ------------------------------------------------------------------
  // Byte products
  // ------------------------------------------------------------------

  // The observation is split into a signed high byte and an unsigned low byte, so each
  // product takes two stages: byte products here, their shifted sum in the accumulator.
  // Each square is yh^2*2^16 + yh*yl*2^9 + yl^2.
  assign x_i      = xa_i;
  assign x_q      = xa_q;
  assign y_i_high = ya_i[15:8];
  assign y_q_high = ya_q[15:8];
  assign y_i_low  = {1'b0, ya_i[7:0]};
  assign y_q_low  = {1'b0, ya_q[7:0]};

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // A = sum(xi*yi + xq*yq), B = sum(xq*yi - xi*yq), P = sum(yi^2 + yq^2)
  always_ff @(posedge product_clk) begin
    a_high   <= x_i * y_i_high + x_q * y_q_high;
    a_low    <= x_i * y_i_low + x_q * y_q_low;
    b_high   <= x_q * y_i_high - x_i * y_q_high;
    b_low    <= x_q * y_i_low - x_i * y_q_low;
    p_high   <= y_i_high * y_i_high + y_q_high * y_q_high;
    p_middle <= y_i_high * y_i_low + y_q_high * y_q_low;
    p_low    <= y_i_low * y_i_low + y_q_low * y_q_low;
  end

  // ------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------

  // Each sum is kept in two 21-bit halves. The low half adds the low bits of the terms
  // and registers its carry, and the high half adds that carry to the upper bits of the
  // same terms one cycle later, so a sum is complete two cycles after its last accumulate.
  assign a_term_high   = 42'(a_high) <<< 8;
  assign a_term_low    = 42'(a_low);
  assign b_term_high   = 42'(b_high) <<< 8;
  assign b_term_low    = 42'(b_low);
  assign p_term_high   = 42'(p_high) <<< 16;
  assign p_term_middle = 42'(p_middle) <<< 9;
  assign p_term_low    = 42'(p_low);

  dpd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    {a_carry, a_sum_low} <= 23'(clear ? 21'd0 : a_sum_low) + 23'(a_term_high[20:0]) + 23'(a_term_low[20:0]);
    {b_carry, b_sum_low} <= 23'(clear ? 21'd0 : b_sum_low) + 23'(b_term_high[20:0]) + 23'(b_term_low[20:0]);
    {p_carry, p_sum_low} <= 23'(clear ? 21'd0 : p_sum_low) + 23'(p_term_high[20:0]) + 23'(p_term_middle[20:0])
                          + 23'(p_term_low[20:0]);
    a_upper     <= a_term_high[41:21] + a_term_low[41:21];
    b_upper     <= b_term_high[41:21] + b_term_low[41:21];
    p_upper     <= p_term_high[41:21] + p_term_middle[41:21] + p_term_low[41:21];
    carry_clear <= clear;
  end

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      carry_step <= 1'b0;
    end else begin
      carry_step <= accumulate;
    end
  end

  dpd_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_step),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    a_sum_high <= (carry_clear ? 21'd0 : a_sum_high) + a_upper + 21'(a_carry);
    b_sum_high <= (carry_clear ? 21'd0 : b_sum_high) + b_upper + 21'(b_carry);
    p_sum_high <= (carry_clear ? 21'd0 : p_sum_high) + p_upper + 21'(p_carry);
  end

  assign a_sum = {a_sum_high, a_sum_low};
  assign b_sum = {b_sum_high, b_sum_low};
  assign p_sum = {p_sum_high, p_sum_low};

  // ------------------------------------------------------------------
  // Division sequence
  // ------------------------------------------------------------------

  // H_i = A * 2^14 / P first, then H_q = B * 2^14 / P. An empty window (P = 0) leaves
  // the estimate as it was.
  assign divide_start = (finish & |p_sum) | second_start;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      second_start   <= 1'b0;
      second_phase   <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      second_start <= divide_done & ~second_phase;
      if (divide_done) begin
        second_phase <= ~second_phase;
      end
      if (divide_done & second_phase) begin
        estimate_valid <= 1'b1;
      end
    end
  end

  dpd_divider u_divider (
    .clk         (clk),
    .scan_en     (scan_en),
    .ident_rst_n (ident_rst_n),
    .start       (divide_start),
    .numerator   (second_phase ? b_sum : a_sum),
    .divisor     (p_sum[40:0]),
    .quotient    (divide_quotient),
    .done        (divide_done),
    .busy        (divide_busy)
  );

  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (divide_done & ~second_phase),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_i <= divide_quotient;
  end

  dpd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (divide_done & second_phase),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate <= {divide_quotient, hold_i};
  end

  assign busy = divide_busy | second_start | second_phase;

  // ------------------------------------------------------------------
  // Gain in use
  // ------------------------------------------------------------------

  // The soft reset drops the estimate in the same edge, so that a read in the
  // next cycle already returns GAIN.
  always_ff @(posedge clk) begin
    gain_used <= (cfg_gain_track & estimate_valid & ident_rst_n) ? estimate : cfg_gain;
  end

endmodule
