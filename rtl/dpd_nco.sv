// ------------------------------------------------------------------
// dpd_nco.sv  Oscillator phase and tables for both mixers
// ------------------------------------------------------------------

module dpd_nco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        advance,
  input  logic        phase_step,
  input  logic [23:0] freq,
  output logic [15:0] down_cos,
  output logic [15:0] down_sin,
  output logic [15:0] up_cos,
  output logic [15:0] up_sin
);

  // Index delay from stage 13 to stage 30
  localparam int DELAY = 17;

  // ------------------------------------------------------------------
  // Phase accumulator (stage 13)
  // ------------------------------------------------------------------

  // The accumulator holds the phase of the sample at stage 13, so it
  // stays at 0 until sample 0 has reached that stage (phase_step).
  logic        phase_enable;
  logic        phase_clk;
  logic [23:0] phase;

  assign phase_enable = (advance & phase_step) | ~rst_core_n;

  dpd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_core_n) begin
      phase <= '0;
    end else begin
      phase <= phase + freq;
    end
  end

  // ------------------------------------------------------------------
  // Down-mix table (stage 14)
  // ------------------------------------------------------------------

  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  dpd_sincos u_down_table (
    .clk     (gated_clk),
    .en      (1'b1),
    .index   (phase[23:14]),
    .cos_out (down_cos),
    .sin_out (down_sin)
  );

  // ------------------------------------------------------------------
  // Index delay and up-mix table (stage 31)
  // ------------------------------------------------------------------

  // The up-mix of a sample uses the phase of its own down-mix, so the
  // index follows the sample through the filter's group delay.
  logic [9:0] up_index;

  dpd_delay_line #(
    .STAGES (DELAY),
    .WIDTH  (10)
  ) u_index_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (advance),
    .data_in    (phase[23:14]),
    .data_out   (up_index)
  );

  dpd_sincos u_up_table (
    .clk     (gated_clk),
    .en      (1'b1),
    .index   (up_index),
    .cos_out (up_cos),
    .sin_out (up_sin)
  );

endmodule
