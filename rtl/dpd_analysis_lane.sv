// ------------------------------------------------------------------
// dpd_analysis_lane.sv  Analysis NCO, mixers and decimator of a subband
// ------------------------------------------------------------------

module dpd_analysis_lane (
  input  logic        clk,
  input  logic        start,
  input  logic [23:0] frequency,
  input  logic        phase_step,
  input  logic        phase_last,
  input  logic [11:0] a_i,
  input  logic [11:0] a_q,
  input  logic [15:0] b_i,
  input  logic [15:0] b_q,
  input  logic [1:0]  rotation,
  output logic [63:0] dec_word
);

  // ------------------------------------------------------------------
  // NCO
  // ------------------------------------------------------------------

  logic        [23:0] frequency_latched;
  logic        [23:0] phase;
  logic               restarted;
  logic               table_load;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  // Phase of the sample at the table input, n*F, restarted on each pass
  always_ff @(posedge clk) begin
    if (start) begin
      frequency_latched <= frequency;
      phase             <= '0;
    end else if (phase_step) begin
      phase             <= phase_last ? 24'd0 : phase + frequency_latched;
    end
  end

  // The table is loaded once the start has cleared the phase, so that the
  // mixers never take an unknown table value, even times a zero slot.
  always_ff @(posedge clk) begin
    restarted <= start;
  end

  assign table_load = phase_step | restarted;

  dpd_sincos u_sincos (
    .clk     (clk),
    .en      (table_load),
    .index   (phase[23:14]),
    .cos_out (cos_value),
    .sin_out (sin_value)
  );

  // ------------------------------------------------------------------
  // Mixers
  // ------------------------------------------------------------------

  logic signed [15:0] mix_a_i;
  logic signed [15:0] mix_a_q;
  logic signed [15:0] mix_b_i;
  logic signed [15:0] mix_b_q;

  // The basis stream is code << 4, so it is mixed at 12 bits and shifted 4 less
  dpd_analysis_mixer #(
    .WIDTH (12),
    .SHIFT (11)
  ) u_mixer_a (
    .clk       (clk),
    .in_i      (a_i),
    .in_q      (a_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .out_i     (mix_a_i),
    .out_q     (mix_a_q)
  );

  dpd_analysis_mixer #(
    .WIDTH (16),
    .SHIFT (15)
  ) u_mixer_b (
    .clk       (clk),
    .in_i      (b_i),
    .in_q      (b_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .out_i     (mix_b_i),
    .out_q     (mix_b_q)
  );

  // ------------------------------------------------------------------
  // Low-pass at every fourth sample
  // ------------------------------------------------------------------

  dpd_analysis_filter u_filter (
    .clk      (clk),
    .rotation (rotation),
    .a_i      (mix_a_i),
    .a_q      (mix_a_q),
    .b_i      (mix_b_i),
    .b_q      (mix_b_q),
    .word     (dec_word)
  );

endmodule
