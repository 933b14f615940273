// ------------------------------------------------------------------
// line_miter.sv  Circular delay line against its shift form
// ------------------------------------------------------------------

module line_miter #(
  parameter int STAGES = 34,
  parameter int WIDTH  = 32,
  parameter int TAP    = 0,
  parameter int BIT    = 0,
  parameter bit CHECKS = 1
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] data_in
);

  logic [WIDTH-1:0] shift_tap;
  logic [WIDTH-1:0] shift_out;
  logic [WIDTH-1:0] circular_tap;
  logic [WIDTH-1:0] circular_out;
  logic             reset_seen = 1'b0;
  logic [STAGES:1]  passed;
  logic             edge_seen = 1'b0;
  logic             advance_last;
  logic             tap_last;
  logic             out_last;

  // ------------------------------------------------------------------
  // Both forms
  // ------------------------------------------------------------------

  line_shift #(
    .STAGES (STAGES),
    .WIDTH  (WIDTH),
    .TAP    ((TAP > 0) ? TAP : 1)
  ) u_shift (
    .clk      (clk),
    .scan_en  (1'b0),
    .advance  (advance),
    .data_in  (data_in),
    .tap_out  (shift_tap),
    .data_out (shift_out)
  );

  // A tapped line is two lines in a row, the first ending at the tap, as in
  // the basis generator.
  if (TAP == 0) begin : g_whole
    dpd_delay_line #(
      .STAGES (STAGES),
      .WIDTH  (WIDTH)
    ) u_line (
      .clk        (clk),
      .scan_en    (1'b0),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .data_in    (data_in),
      .data_out   (circular_out)
    );

    assign circular_tap = '0;
  end else begin : g_tapped
    dpd_delay_line #(
      .STAGES (TAP),
      .WIDTH  (WIDTH)
    ) u_first (
      .clk        (clk),
      .scan_en    (1'b0),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .data_in    (data_in),
      .data_out   (circular_tap)
    );

    dpd_delay_line #(
      .STAGES (STAGES - TAP),
      .WIDTH  (WIDTH)
    ) u_second (
      .clk        (clk),
      .scan_en    (1'b0),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .data_in    (circular_tap),
      .data_out   (circular_out)
    );
  end

  // ------------------------------------------------------------------
  // Advances since the last reset
  // ------------------------------------------------------------------

  // passed[k] is set once k advances have passed since the last reset.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
      passed     <= '0;
    end else if (advance) begin
      passed <= {passed[STAGES-1:1], 1'b1};
    end
  end

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  // Only bit BIT of each word is compared, so that the solver sees a single
  // bit of the data path. One proof for each bit covers the whole width, and
  // the 34-stage line is proved in seconds instead of not at all.
  always_ff @(posedge clk) begin
    edge_seen    <= 1'b1;
    advance_last <= advance;
    tap_last     <= circular_tap[BIT];
    out_last     <= circular_out[BIT];
  end

  // The output changes on an advance alone, also while the reset is low.
  always_comb begin
    if (edge_seen && !advance_last) begin
      assert (circular_out[BIT] == out_last);
      assert (circular_tap[BIT] == tap_last);
    end
    if (reset_seen && passed[STAGES]) begin
      assert (circular_out[BIT] == shift_out[BIT]);
    end
  end

  if (TAP > 0) begin : g_tap_port
    always_comb begin
      if (reset_seen && passed[TAP]) begin
        assert (circular_tap[BIT] == shift_tap[BIT]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Invariants of each part
  // ------------------------------------------------------------------

  // The search for a trace on a broken line leaves them out, since they only
  // serve the induction.
  if (!CHECKS) begin : g_no_check
  end else if (TAP == 0) begin : g_whole_check
    line_part_check #(
      .STAGES  (STAGES),
      .WIDTH   (WIDTH),
      .BIT     (BIT),
      .ENTRIES (STAGES - 1),
      .OFFSET  (0)
    ) u_check (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .reset_seen (reset_seen),
      .passed     (passed),
      .pointer    (g_whole.u_line.pointer),
      .entry      (g_whole.u_line.entry),
      .stage      (u_shift.stage)
    );
  end else begin : g_tapped_check
    line_part_check #(
      .STAGES  (STAGES),
      .WIDTH   (WIDTH),
      .BIT     (BIT),
      .ENTRIES (TAP - 1),
      .OFFSET  (0)
    ) u_first_check (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .reset_seen (reset_seen),
      .passed     (passed),
      .pointer    (g_tapped.u_first.pointer),
      .entry      (g_tapped.u_first.entry),
      .stage      (u_shift.stage)
    );

    line_part_check #(
      .STAGES  (STAGES),
      .WIDTH   (WIDTH),
      .BIT     (BIT),
      .ENTRIES (STAGES - TAP - 1),
      .OFFSET  (TAP)
    ) u_second_check (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .advance    (advance),
      .reset_seen (reset_seen),
      .passed     (passed),
      .pointer    (g_tapped.u_second.pointer),
      .entry      (g_tapped.u_second.entry),
      .stage      (u_shift.stage)
    );
  end

endmodule
