// ------------------------------------------------------------------
// dpd_mixer.sv  Complex mixer with the oscillator's cosine and sine
// ------------------------------------------------------------------

module dpd_mixer #(
  parameter bit UP = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] cos_value,
  input  logic [15:0] sin_value,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // First stage, partial products
  // ------------------------------------------------------------------

  // Each 16x16 product is split on the oscillator value into a low
  // byte (unsigned) and a high byte (signed).
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  sin_high;

  assign sample_i = in_i;
  assign sample_q = in_q;
  assign cos_low  = signed'({1'b0, cos_value[7:0]});
  assign cos_high = cos_value[15:8];
  assign sin_low  = signed'({1'b0, sin_value[7:0]});
  assign sin_high = sin_value[15:8];

  logic signed [23:0] low_ic;
  logic signed [23:0] high_ic;
  logic signed [23:0] low_qs;
  logic signed [23:0] high_qs;
  logic signed [23:0] low_qc;
  logic signed [23:0] high_qc;
  logic signed [23:0] low_is;
  logic signed [23:0] high_is;

  always_ff @(posedge gated_clk) begin
    low_ic  <= sample_i * cos_low;
    high_ic <= sample_i * cos_high;
    low_qs  <= sample_q * sin_low;
    high_qs <= sample_q * sin_high;
    low_qc  <= sample_q * cos_low;
    high_qc <= sample_q * cos_high;
    low_is  <= sample_i * sin_low;
    high_is <= sample_i * sin_high;
  end

  // ------------------------------------------------------------------
  // Second stage, products
  // ------------------------------------------------------------------

  logic signed [30:0] product_ic;
  logic signed [30:0] product_qs;
  logic signed [30:0] product_qc;
  logic signed [30:0] product_is;

  always_ff @(posedge gated_clk) begin
    product_ic <= (31'(high_ic) <<< 8) + 31'(low_ic);
    product_qs <= (31'(high_qs) <<< 8) + 31'(low_qs);
    product_qc <= (31'(high_qc) <<< 8) + 31'(low_qc);
    product_is <= (31'(high_is) <<< 8) + 31'(low_is);
  end

  // ------------------------------------------------------------------
  // Third stage, sum, rounding, scaling and saturation
  // ------------------------------------------------------------------

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  if (UP) begin : g_up
    assign sum_i = 32'(product_ic) - 32'(product_qs) + 32'sd16384;
    assign sum_q = 32'(product_qc) + 32'(product_is) + 32'sd16384;
  end else begin : g_down
    assign sum_i = 32'(product_ic) + 32'(product_qs) + 32'sd16384;
    assign sum_q = 32'(product_qc) - 32'(product_is) + 32'sd16384;
  end

  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;
  logic        [14:0] unused_fraction_i;
  logic        [14:0] unused_fraction_q;

  assign {scaled_i, unused_fraction_i} = sum_i;
  assign {scaled_q, unused_fraction_q} = sum_q;

  always_ff @(posedge gated_clk) begin
    if (scaled_i > 17'sd32767) begin
      out_i <= 16'h7fff;
    end else if (scaled_i < -17'sd32768) begin
      out_i <= 16'h8000;
    end else begin
      out_i <= scaled_i[15:0];
    end

    if (scaled_q > 17'sd32767) begin
      out_q <= 16'h7fff;
    end else if (scaled_q < -17'sd32768) begin
      out_q <= 16'h8000;
    end else begin
      out_q <= scaled_q[15:0];
    end
  end

endmodule
