// ------------------------------------------------------------------
// dpd_lms_term_shared.sv  Update products of one term, one shared array
// ------------------------------------------------------------------

module dpd_lms_term_shared (
  input  logic               clk,
  input  logic               gradient_next,
  input  logic               gradient,
  input  logic               gradient_final,
  input  logic signed [23:0] weight_i,
  input  logic signed [23:0] weight_q,
  input  logic signed [15:0] a1_next_i,
  input  logic signed [15:0] a1_next_q,
  input  logic signed [15:0] a4_i,
  input  logic signed [16:0] a4_q_negated,
  input  logic signed [17:0] r_i,
  input  logic signed [17:0] r_q,
  input  logic [3:0]         step,
  output logic signed [41:0] p_i,
  output logic signed [41:0] p_q,
  output logic signed [24:0] shifted_i,
  output logic signed [24:0] shifted_q
);

  // ------------------------------------------------------------------
  // Stages 0 and 3: basis operands of the products
  // ------------------------------------------------------------------

  // The basis operand is registered a cycle ahead, from the sample being loaded for
  // stage 1 or from the conjugate term for stage 4, so that neither its select nor its
  // recoding waits at the start of the product stage
  logic signed [16:0] u;
  logic signed [16:0] v;

  always_ff @(posedge clk) begin
    u <= gradient_next ? 17'(a4_i) : 17'(a1_next_i);
    v <= gradient_next ? a4_q_negated : 17'(a1_next_q);
  end

  // ------------------------------------------------------------------
  // Stages 1 and 4: partial sums, w*a on even cycles, r*conj(a) on odd
  // ------------------------------------------------------------------

  // With one update every two cycles the two product stages never meet, and
  // neither do the two operand stages
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [8:0]  u_low;
  logic signed [8:0]  v_low;
  logic signed [8:0]  u_high;
  logic signed [8:0]  v_high;

  assign x      = gradient ? 24'(r_i) : weight_i;
  assign y      = gradient ? 24'(r_q) : weight_q;
  assign u_low  = {1'b0, u[7:0]};
  assign v_low  = {1'b0, v[7:0]};
  assign u_high = u[16:8];
  assign v_high = v[16:8];

  logic signed [33:0] low_i;
  logic signed [33:0] high_i;
  logic signed [33:0] low_q;
  logic signed [33:0] high_q;

  always_ff @(posedge clk) begin
    low_i  <= x * u_low - y * v_low;
    high_i <= x * u_high - y * v_high;
    low_q  <= x * v_low + y * u_low;
    high_q <= x * v_high + y * u_high;
  end

  // ------------------------------------------------------------------
  // Stages 2 and 5: final add, and the step shift for the gradient
  // ------------------------------------------------------------------

  // A gradient fits 36 bits. The shifted gradient is clamped to 25 bits:
  // past that the 24-bit accumulator saturates anyway, so the clamp leaves
  // its result exact.
  function automatic logic signed [24:0] saturate25(input logic signed [35:0] value);
    if (value[35:24] == {12{value[35]}}) begin
      return value[24:0];
    end
    return {value[35], {24{~value[35]}}};
  endfunction

  logic signed [41:0] round;
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;

  assign round = gradient_final ? 42'sd1 <<< (2 + step) : 42'sd0;
  assign sum_i = (42'(high_i) <<< 8) + 42'(low_i) + round;
  assign sum_q = (42'(high_q) <<< 8) + 42'(low_q) + round;

  always_ff @(posedge clk) begin
    p_i       <= sum_i;
    p_q       <= sum_q;
    shifted_i <= saturate25(signed'(sum_i[35:0]) >>> (3 + step));
    shifted_q <= saturate25(signed'(sum_q[35:0]) >>> (3 + step));
  end

endmodule
