// ------------------------------------------------------------------
// line_stale_bind.sv  Stale word checks bound into the design
// ------------------------------------------------------------------

bind dpd_basis line_stale_basis u_line_stale (
  .clk           (clk),
  .scan_en       (scan_en),
  .rst_core_n    (rst_core_n),
  .en            (en),
  .input_pointer (u_input_line.pointer),
  .term_pointer  (u_term_line.pointer)
);

bind dpd_main_delay line_stale_single u_line_stale (
  .clk        (clk),
  .scan_en    (scan_en),
  .rst_core_n (rst_core_n),
  .advance    (advance),
  .pointer    (u_line.pointer)
);

bind dpd_nco line_stale_single u_line_stale (
  .clk        (clk),
  .scan_en    (scan_en),
  .rst_core_n (rst_core_n),
  .advance    (advance),
  .pointer    (u_index_line.pointer)
);

bind dpd_capture_error line_stale_single u_line_stale (
  .clk        (clk),
  .scan_en    (scan_en),
  .rst_core_n (rst_core_n),
  .advance    (shift_enable),
  .pointer    (u_error_line.pointer)
);

bind dpd_actuator line_stale_actuator #(
  .SUBBANDS (SUBBANDS)
) u_line_stale (
  .clk     (clk),
  .advance (advance),
  .correct (correct)
);

bind dpd_capture line_stale_capture u_line_stale (
  .clk             (clk),
  .pipeline_active (pipeline_active),
  .write_valid     (write_valid),
  .write_select    (write_select)
);
