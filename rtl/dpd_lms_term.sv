// ------------------------------------------------------------------
// dpd_lms_term.sv  Update products of one basis term
// ------------------------------------------------------------------

module dpd_lms_term (
  input  logic               clk,
  input  logic signed [23:0] weight_i,
  input  logic signed [23:0] weight_q,
  input  logic signed [15:0] a1_i,
  input  logic signed [15:0] a1_q,
  input  logic signed [15:0] a4_i,
  input  logic signed [15:0] a4_q,
  input  logic signed [17:0] r_i,
  input  logic signed [17:0] r_q,
  input  logic [3:0]         step,
  output logic signed [41:0] p_i,
  output logic signed [41:0] p_q,
  output logic signed [24:0] shifted_i,
  output logic signed [24:0] shifted_q
);

  // ------------------------------------------------------------------
  // Stages 1 and 2: product of increment and basis term
  // ------------------------------------------------------------------

  logic signed [8:0]  a1_i_low;
  logic signed [8:0]  a1_q_low;
  logic signed [7:0]  a1_i_high;
  logic signed [7:0]  a1_q_high;

  logic signed [33:0] product_low_i;
  logic signed [33:0] product_high_i;
  logic signed [33:0] product_low_q;
  logic signed [33:0] product_high_q;

  assign a1_i_low  = {1'b0, a1_i[7:0]};
  assign a1_q_low  = {1'b0, a1_q[7:0]};
  assign a1_i_high = a1_i[15:8];
  assign a1_q_high = a1_q[15:8];

  always_ff @(posedge clk) begin
    product_low_i  <= weight_i * a1_i_low - weight_q * a1_q_low;
    product_high_i <= weight_i * a1_i_high - weight_q * a1_q_high;
    product_low_q  <= weight_i * a1_q_low + weight_q * a1_i_low;
    product_high_q <= weight_i * a1_q_high + weight_q * a1_i_high;
  end

  always_ff @(posedge clk) begin
    p_i <= (42'(product_high_i) <<< 8) + 42'(product_low_i);
    p_q <= (42'(product_high_q) <<< 8) + 42'(product_low_q);
  end

  // ------------------------------------------------------------------
  // Stages 4 and 5: product with the conjugate term and step shift
  // ------------------------------------------------------------------

  logic signed [8:0]  a4_i_low;
  logic signed [8:0]  a4_q_low;
  logic signed [7:0]  a4_i_high;
  logic signed [7:0]  a4_q_high;

  logic signed [27:0] gradient_low_i;
  logic signed [27:0] gradient_high_i;
  logic signed [27:0] gradient_low_q;
  logic signed [27:0] gradient_high_q;

  assign a4_i_low  = {1'b0, a4_i[7:0]};
  assign a4_q_low  = {1'b0, a4_q[7:0]};
  assign a4_i_high = a4_i[15:8];
  assign a4_q_high = a4_q[15:8];

  always_ff @(posedge clk) begin
    gradient_low_i  <= r_i * a4_i_low + r_q * a4_q_low;
    gradient_high_i <= r_i * a4_i_high + r_q * a4_q_high;
    gradient_low_q  <= r_q * a4_i_low - r_i * a4_q_low;
    gradient_high_q <= r_q * a4_i_high - r_i * a4_q_high;
  end

  // The shifted gradient is clamped to 25 bits: past that the 24-bit
  // accumulator saturates anyway, so the clamp leaves its result exact.
  function automatic logic signed [24:0] saturate25(input logic signed [35:0] value);
    if (value[35:24] == {12{value[35]}}) begin
      return value[24:0];
    end
    return {value[35], {24{~value[35]}}};
  endfunction

  logic signed [35:0] round;
  logic signed [35:0] gradient_i;
  logic signed [35:0] gradient_q;

  assign round      = 36'sd1 <<< (2 + step);
  assign gradient_i = (36'(gradient_high_i) <<< 8) + 36'(gradient_low_i) + round;
  assign gradient_q = (36'(gradient_high_q) <<< 8) + 36'(gradient_low_q) + round;

  always_ff @(posedge clk) begin
    shifted_i <= saturate25(gradient_i >>> (3 + step));
    shifted_q <= saturate25(gradient_q >>> (3 + step));
  end

endmodule
