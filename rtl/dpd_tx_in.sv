// ------------------------------------------------------------------
// dpd_tx_in.sv  Transmit input register, main path stage 0
// ------------------------------------------------------------------

module dpd_tx_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        run,
  input  logic        advance,
  input  logic [31:0] s_tx_tdata,
  input  logic        s_tx_tvalid,
  output logic        s_tx_tready,
  output logic        in_valid_next,
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  logic        in_valid;
  logic        load;
  logic        x_clk;
  logic [31:0] x;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  assign s_tx_tready   = run & (~in_valid | advance);
  assign load          = s_tx_tvalid & s_tx_tready;
  assign in_valid_next = load | (in_valid & ~advance);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  dpd_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x <= s_tx_tdata;
  end

  assign x_i = x[15:0];
  assign x_q = x[31:16];

endmodule
