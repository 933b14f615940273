// ------------------------------------------------------------------
// dpd_source_gate.sv  Select synchronizer and clock gate of one source
// ------------------------------------------------------------------

module dpd_source_gate #(
  parameter logic SELECT_VALUE = 1'b0
) (
  input  logic clk_source,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_sel,
  input  logic other_enable,
  input  logic core_ack,
  output logic enable,
  output logic gated_clk
);

  logic reset_sync_n;
  logic source_rst_n;
  logic select_sync;
  logic other_on;
  logic ack_sync;
  logic selected;

  // Synchronizers
  dpd_sync u_reset_sync (
    .clk   (clk_source),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync_n)
  );

  dpd_sync u_select_sync (
    .clk   (clk_source),
    .rst_n (rst_n),
    .d     (clk_sel),
    .q     (select_sync)
  );

  dpd_sync u_other_sync (
    .clk   (clk_source),
    .rst_n (rst_n),
    .d     (other_enable),
    .q     (other_on)
  );

  dpd_sync u_ack_sync (
    .clk   (clk_source),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // The reset synchronizer is bypassed in test mode so that the tester controls reset directly.
  assign source_rst_n = test_mode ? rst_n : reset_sync_n;

  assign selected = (select_sync == SELECT_VALUE);

  // Gate enable
  // The gate opens only after the other gate is seen closed, and closes only after the core has
  // acknowledged the switch, so the two gated clocks never overlap.
  always_ff @(posedge clk_source or negedge source_rst_n) begin
    if (!source_rst_n) begin
      enable <= 1'b0;
    end else if (enable) begin
      enable <= selected | ~ack_sync;
    end else begin
      enable <= selected & ~other_on;
    end
  end

  dpd_clock_gate u_gate (
    .clk         (clk_source),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
