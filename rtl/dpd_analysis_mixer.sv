// ------------------------------------------------------------------
// dpd_analysis_mixer.sv  Complex mix down by the NCO phase
// ------------------------------------------------------------------

module dpd_analysis_mixer #(
  parameter int WIDTH = 16,
  parameter int SHIFT = 15
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic signed [15:0]      cos_value,
  input  logic signed [15:0]      sin_value,
  output logic signed [15:0]      out_i,
  output logic signed [15:0]      out_q
);

  localparam int PART = WIDTH + 10;
  localparam int SUM  = WIDTH + 19;
  localparam int WIDE = SUM - SHIFT;

  // ------------------------------------------------------------------
  // Stage 1: partial sums on the low and high bytes of the table value
  // ------------------------------------------------------------------

  logic signed [8:0]      cos_low;
  logic signed [8:0]      sin_low;
  logic signed [7:0]      cos_high;
  logic signed [7:0]      sin_high;

  logic signed [PART-1:0] low_i;
  logic signed [PART-1:0] high_i;
  logic signed [PART-1:0] low_q;
  logic signed [PART-1:0] high_q;

  assign cos_low  = {1'b0, cos_value[7:0]};
  assign sin_low  = {1'b0, sin_value[7:0]};
  assign cos_high = cos_value[15:8];
  assign sin_high = sin_value[15:8];

  always_ff @(posedge clk) begin
    low_i  <= in_i * cos_low + in_q * sin_low;
    high_i <= in_i * cos_high + in_q * sin_high;
    low_q  <= in_q * cos_low - in_i * sin_low;
    high_q <= in_q * cos_high - in_i * sin_high;
  end

  // ------------------------------------------------------------------
  // Stage 2: final add, round and saturate
  // ------------------------------------------------------------------

  function automatic logic signed [15:0] saturate(input logic signed [WIDE-1:0] value);
    if (value[WIDE-1:15] == {(WIDE - 15){value[WIDE-1]}}) begin
      return value[15:0];
    end
    return {value[WIDE-1], {15{~value[WIDE-1]}}};
  endfunction

  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;

  assign sum_i = (SUM'(high_i) <<< 8) + SUM'(low_i) + (SUM'(1) <<< (SHIFT - 1));
  assign sum_q = (SUM'(high_q) <<< 8) + SUM'(low_q) + (SUM'(1) <<< (SHIFT - 1));

  always_ff @(posedge clk) begin
    out_i <= saturate(WIDE'(sum_i >>> SHIFT));
    out_q <= saturate(WIDE'(sum_q >>> SHIFT));
  end

endmodule
