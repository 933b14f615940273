// ------------------------------------------------------------------
// line_shift.sv  Release 1.1 shift form of a delay line
// ------------------------------------------------------------------

module line_shift #(
  parameter int STAGES = 34,
  parameter int WIDTH  = 32,
  parameter int TAP    = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] tap_out,
  output logic [WIDTH-1:0] data_out
);

  logic             line_clk;
  logic [WIDTH-1:0] stage [1:STAGES];

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    stage[1] <= data_in;
    for (int index = 2; index <= STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign tap_out  = stage[TAP];
  assign data_out = stage[STAGES];

endmodule
