// ------------------------------------------------------------------
// dpd_subband.sv  Correction path of one subband
// ------------------------------------------------------------------

module dpd_subband (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        advance,
  input  logic        phase_step,
  input  logic [11:0] phi1_i,
  input  logic [11:0] phi1_q,
  input  logic [11:0] phi2_i,
  input  logic [11:0] phi2_q,
  input  logic [11:0] phi3_i,
  input  logic [11:0] phi3_q,
  input  logic [95:0] coef,
  input  logic [23:0] freq,
  output logic [15:0] z_i,
  output logic [15:0] z_q
);

  logic [15:0] u_i;
  logic [15:0] u_q;
  logic [15:0] v_i;
  logic [15:0] v_q;
  logic [15:0] lp_i;
  logic [15:0] lp_q;
  logic [15:0] down_cos;
  logic [15:0] down_sin;
  logic [15:0] up_cos;
  logic [15:0] up_sin;

  // ------------------------------------------------------------------
  // Weighting, stages 11 to 14
  // ------------------------------------------------------------------

  dpd_weighting u_weighting (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .phi1_i    (phi1_i),
    .phi1_q    (phi1_q),
    .phi2_i    (phi2_i),
    .phi2_q    (phi2_q),
    .phi3_i    (phi3_i),
    .phi3_q    (phi3_q),
    .coef      (coef),
    .u_i       (u_i),
    .u_q       (u_q)
  );

  // ------------------------------------------------------------------
  // Oscillator, tables at stages 14 and 31
  // ------------------------------------------------------------------

  dpd_nco u_nco (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (advance),
    .phase_step (phase_step),
    .freq       (freq),
    .down_cos   (down_cos),
    .down_sin   (down_sin),
    .up_cos     (up_cos),
    .up_sin     (up_sin)
  );

  // ------------------------------------------------------------------
  // Mix down, stages 15 to 17
  // ------------------------------------------------------------------

  dpd_mixer #(
    .UP (1'b0)
  ) u_mix_down (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_i      (u_i),
    .in_q      (u_q),
    .cos_value (down_cos),
    .sin_value (down_sin),
    .out_i     (v_i),
    .out_q     (v_q)
  );

  // ------------------------------------------------------------------
  // Low-pass filter, stages 18 to 20, centred on stage 31
  // ------------------------------------------------------------------

  dpd_lowpass u_lowpass_i (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .sample    (v_i),
    .filtered  (lp_i)
  );

  dpd_lowpass u_lowpass_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .sample    (v_q),
    .filtered  (lp_q)
  );

  // ------------------------------------------------------------------
  // Mix up, stages 32 to 34
  // ------------------------------------------------------------------

  dpd_mixer #(
    .UP (1'b1)
  ) u_mix_up (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_i      (lp_i),
    .in_q      (lp_q),
    .cos_value (up_cos),
    .sin_value (up_sin),
    .out_i     (z_i),
    .out_q     (z_q)
  );

endmodule
