// ------------------------------------------------------------------
// dpd_clock_or.sv  Clock root OR of the two gated sources
// ------------------------------------------------------------------

module dpd_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  OR2x6_ASAP7_75t_SL u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk_out)
  );

endmodule
