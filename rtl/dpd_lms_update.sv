// ------------------------------------------------------------------
// dpd_lms_update.sv  Delayed LMS update pipeline of all subbands
// ------------------------------------------------------------------

module dpd_lms_update #(
  parameter int SUBBANDS = 1
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    ident_rst_n,
  input  logic                    run,
  input  logic                    clear,
  input  logic                    load,
  input  logic [3:0]              step,
  input  logic [SUBBANDS-1:0]     sample_valid,
  input  logic [127:0]            sample_next,
  input  logic [127:0]            sample,
  input  logic [120*SUBBANDS-1:0] stored,
  output logic [120*SUBBANDS-1:0] updated,
  output logic                    idle
);

  // ------------------------------------------------------------------
  // Stage valids, one bit a subband
  // ------------------------------------------------------------------

  logic                pipe_clk;
  logic [SUBBANDS-1:0] valid [2:6];

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      valid[2] <= '0;
      valid[3] <= '0;
      valid[4] <= '0;
      valid[5] <= '0;
      valid[6] <= '0;
    end else begin
      valid[2] <= sample_valid;
      valid[3] <= valid[2];
      valid[4] <= valid[3];
      valid[5] <= valid[4];
      valid[6] <= valid[5];
    end
  end

  assign idle = (sample_valid | valid[2] | valid[3] | valid[4] | valid[5] | valid[6]) == '0;

  dpd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ------------------------------------------------------------------
  // Increments
  // ------------------------------------------------------------------

  logic signed [41:0] p_i         [3];
  logic signed [41:0] p_q         [3];
  logic signed [24:0] shifted_i   [3];
  logic signed [24:0] shifted_q   [3];
  logic signed [23:0] increment_i [3][SUBBANDS];
  logic signed [23:0] increment_q [3][SUBBANDS];
  logic signed [17:0] r_i;
  logic signed [17:0] r_q;
  logic [31:0]        error_3;

  logic [SUBBANDS-1:0] acc_clk;

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_acc_gate
    dpd_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (clear || load || valid[6][s]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[s])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : g_term
    for (genvar s = 0; s < SUBBANDS; s++) begin : g_subband
      dpd_lms_increment u_increment (
        .clk         (pipe_clk),
        .acc_clk     (acc_clk[s]),
        .clear       (clear),
        .load        (load),
        .shifted_i   (shifted_i[k]),
        .shifted_q   (shifted_q[k]),
        .stored      (stored[120*s + 40*k +: 40]),
        .updated     (updated[120*s + 40*k +: 40]),
        .increment_i (increment_i[k][s]),
        .increment_q (increment_q[k][s])
      );
    end
  end

  // ------------------------------------------------------------------
  // Products, with the sample delayed to the residual and gradient stages
  // ------------------------------------------------------------------

  // Word 0 holds phi1 and phi2, word 1 holds phi3 and the error
  if (SUBBANDS == 1) begin : g_single
    // One update every two cycles: a copy taken at stage 2 serves stages 3 and 4,
    // and the term products and the gradient products share one array
    logic               delay_clk;
    logic signed [15:0] conj_i [3];
    logic signed [16:0] conj_q [3];
    logic [2:0]         gradient;

    // Each term has its own copy of the stage 4 valid as its operand select, so that
    // the select reaches the multiplier inputs through a small buffer tree
    always_ff @(posedge clk) begin
      if (!ident_rst_n) begin
        gradient <= '0;
      end else begin
        gradient <= {3{valid[3][0]}};
      end
    end

    dpd_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (valid[2][0]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      error_3 <= sample[127:96];
    end

    for (genvar k = 0; k < 3; k++) begin : g_term
      always_ff @(posedge delay_clk) begin
        conj_i[k] <= sample[32*k +: 16];
        conj_q[k] <= -17'(signed'(sample[32*k + 16 +: 16]));
      end

      dpd_lms_term_shared u_term (
        .clk            (pipe_clk),
        .gradient_next  (valid[3][0]),
        .gradient       (gradient[k]),
        .gradient_final (valid[5][0]),
        .weight_i       (increment_i[k][0]),
        .weight_q       (increment_q[k][0]),
        .a1_next_i      (sample_next[32*k +: 16]),
        .a1_next_q      (sample_next[32*k + 16 +: 16]),
        .a4_i           (conj_i[k]),
        .a4_q_negated   (conj_q[k]),
        .r_i            (r_i),
        .r_q            (r_q),
        .step           (step),
        .p_i            (p_i[k]),
        .p_q            (p_q[k]),
        .shifted_i      (shifted_i[k]),
        .shifted_q      (shifted_q[k])
      );
    end
  end else begin : g_interleaved
    logic [127:0] sample_d1;
    logic [127:0] sample_d2;
    logic [95:0]  sample_d3;

    // The first and third copies hold the complement. The kit's flops have an
    // inverted output only, so a chain of true copies needs an inverter a stage.
    always_ff @(posedge pipe_clk) begin
      sample_d1 <= ~sample;
      sample_d2 <= ~sample_d1;
      sample_d3 <= ~sample_d2[95:0];
    end

    assign error_3 = sample_d2[127:96];

    for (genvar k = 0; k < 3; k++) begin : g_term
      logic signed [23:0] weight_i;
      logic signed [23:0] weight_q;

      // The second subband enters stage 1 on the odd cycles
      assign weight_i = sample_valid[1] ? increment_i[k][1] : increment_i[k][0];
      assign weight_q = sample_valid[1] ? increment_q[k][1] : increment_q[k][0];

      dpd_lms_term u_term (
        .clk       (pipe_clk),
        .weight_i  (weight_i),
        .weight_q  (weight_q),
        .a1_i      (sample[32*k +: 16]),
        .a1_q      (sample[32*k + 16 +: 16]),
        .a4_i      (~sample_d3[32*k +: 16]),
        .a4_q      (~sample_d3[32*k + 16 +: 16]),
        .r_i       (r_i),
        .r_q       (r_q),
        .step      (step),
        .p_i       (p_i[k]),
        .p_q       (p_q[k]),
        .shifted_i (shifted_i[k]),
        .shifted_q (shifted_q[k])
      );
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: residual against the captured error
  // ------------------------------------------------------------------

  function automatic logic signed [17:0] saturate18(input logic signed [24:0] value);
    if (value[24:17] == {8{value[24]}}) begin
      return value[17:0];
    end
    return {value[24], {17{~value[24]}}};
  endfunction

  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [43:0] sum_i;
  logic signed [43:0] sum_q;

  assign e_i   = error_3[15:0];
  assign e_q   = error_3[31:16];
  assign sum_i = 44'(p_i[0]) + 44'(p_i[1]) + 44'(p_i[2]) + (44'(e_i) <<< 21) + 44'sd262144;
  assign sum_q = 44'(p_q[0]) + 44'(p_q[1]) + 44'(p_q[2]) + (44'(e_q) <<< 21) + 44'sd262144;

  always_ff @(posedge pipe_clk) begin
    r_i <= saturate18(25'(sum_i >>> 19));
    r_q <= saturate18(25'(sum_q >>> 19));
  end

endmodule
