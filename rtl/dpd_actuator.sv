// ------------------------------------------------------------------
// dpd_actuator.sv  Sub-band predistortion actuator on the main path
// ------------------------------------------------------------------

module dpd_actuator #(
  parameter int SUBBANDS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_core_n,
  input  logic                   advance,
  input  logic [11:0]            phi1_i,
  input  logic [11:0]            phi1_q,
  input  logic [11:0]            phi2_i,
  input  logic [11:0]            phi2_q,
  input  logic [11:0]            phi3_i,
  input  logic [11:0]            phi3_q,
  input  logic [15:0]            x34_i,
  input  logic [15:0]            x34_q,
  input  logic                   cfg_correct,
  input  logic [24*SUBBANDS-1:0] cfg_nco_freq,
  input  logic                   coef_load,
  input  logic [96*SUBBANDS-1:0] coef_data,
  output logic [15:0]            y_i,
  output logic [15:0]            y_q,
  output logic [1:0]             clipped
);

  // Samples after reset that leave without correction
  localparam int SETTLE = 64;

  // Sample SETTLE enters the output register (stage 35) on the advance
  // that finds this count
  localparam int SETTLE_COUNT = SETTLE + 34;

  // Stage of the oscillator phase register
  localparam int PHASE_STAGE = 13;

  // ------------------------------------------------------------------
  // Coefficient registers
  // ------------------------------------------------------------------

  logic                   coef_enable;
  logic                   coef_clk;
  logic [96*SUBBANDS-1:0] coef;

  // The reset is synchronous, so every gate of a register with reset
  // also opens while rst_core_n is low.
  assign coef_enable = coef_load | ~rst_core_n;

  dpd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_core_n) begin
      coef <= '0;
    end else begin
      coef <= coef_data;
    end
  end

  // ------------------------------------------------------------------
  // Advance counter
  // ------------------------------------------------------------------

  logic       count_enable;
  logic       count_clk;
  logic [6:0] advance_count;
  logic       settled;
  logic       phase_step;

  assign settled      = (advance_count == 7'(SETTLE_COUNT));
  assign phase_step   = (advance_count >= 7'(PHASE_STAGE));
  assign count_enable = (advance & ~settled) | ~rst_core_n;

  dpd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_core_n) begin
      advance_count <= '0;
    end else begin
      advance_count <= advance_count + 7'd1;
    end
  end

  // ------------------------------------------------------------------
  // Subband correction paths, stages 11 to 34
  // ------------------------------------------------------------------

  logic [15:0] z_i [SUBBANDS];
  logic [15:0] z_q [SUBBANDS];

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_subband
    dpd_subband u_subband (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .phase_step (phase_step),
      .phi1_i     (phi1_i),
      .phi1_q     (phi1_q),
      .phi2_i     (phi2_i),
      .phi2_q     (phi2_q),
      .phi3_i     (phi3_i),
      .phi3_q     (phi3_q),
      .coef       (coef[96*s +: 96]),
      .freq       (cfg_nco_freq[24*s +: 24]),
      .z_i        (z_i[s]),
      .z_q        (z_q[s])
    );
  end

  // ------------------------------------------------------------------
  // Stage 35, sum with the main path and saturation
  // ------------------------------------------------------------------

  logic               gated_clk;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               correct;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    sum_i = 18'(signed'(x34_i));
    sum_q = 18'(signed'(x34_q));
    for (int s = 0; s < SUBBANDS; s++) begin
      sum_i = sum_i + 18'(signed'(z_i[s]));
      sum_q = sum_q + 18'(signed'(z_q[s]));
    end
  end

  assign correct = cfg_correct & settled;

  always_ff @(posedge gated_clk) begin
    if (!correct) begin
      y_i <= x34_i;
    end else if (sum_i > 18'sd32767) begin
      y_i <= 16'h7fff;
    end else if (sum_i < -18'sd32768) begin
      y_i <= 16'h8000;
    end else begin
      y_i <= sum_i[15:0];
    end

    if (!correct) begin
      y_q <= x34_q;
    end else if (sum_q > 18'sd32767) begin
      y_q <= 16'h7fff;
    end else if (sum_q < -18'sd32768) begin
      y_q <= 16'h8000;
    end else begin
      y_q <= sum_q[15:0];
    end
  end

  // One pulse for each rail, loaded every cycle on the ungated clock, so that
  // each maps onto a spare scan flop beside its own saturation. Each is high
  // for one cycle after y takes a sample clamped on its rail.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      clipped <= 2'b00;
    end else begin
      clipped[0] <= advance & correct & ((sum_i > 18'sd32767) | (sum_i < -18'sd32768));
      clipped[1] <= advance & correct & ((sum_q > 18'sd32767) | (sum_q < -18'sd32768));
    end
  end

endmodule
