// ------------------------------------------------------------------
// dpd_clock_mux.sv  Test clock mux from kit cells
// ------------------------------------------------------------------

module dpd_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_function;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select_test),
    .Y (select_function)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_function),
    .A2 (select_function),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
