// ------------------------------------------------------------------
// dpd_main_delay.sv  Main path delay from stage 0 to stage 34
// ------------------------------------------------------------------

module dpd_main_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] x34_i,
  output logic [15:0] x34_q
);

  localparam int STAGES = 34;

  logic        delay_clk;
  logic [31:0] delay_line [1:STAGES];

  dpd_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_line[1] <= {x_q, x_i};
    for (int stage = 2; stage <= STAGES; stage++) begin
      delay_line[stage] <= delay_line[stage-1];
    end
  end

  assign x34_i = delay_line[STAGES][15:0];
  assign x34_q = delay_line[STAGES][31:16];

endmodule
