// ------------------------------------------------------------------
// dpd_main_delay.sv  Main path delay from stage 0 to stage 34
// ------------------------------------------------------------------

module dpd_main_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        advance,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] x34_i,
  output logic [15:0] x34_q
);

  dpd_delay_line #(
    .STAGES (34),
    .WIDTH  (32)
  ) u_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (advance),
    .data_in    ({x_q, x_i}),
    .data_out   ({x34_q, x34_i})
  );

endmodule
