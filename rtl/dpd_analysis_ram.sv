// ------------------------------------------------------------------
// dpd_analysis_ram.sv  Decimated ping-pong RAMs of one subband
// ------------------------------------------------------------------

module dpd_analysis_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ident_rst_n,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [63:0] bank_rdata [2];

  // Writes go only to a bank that is not full and reads only to a full one
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic ce;
    logic we;

    assign ce = (wr_en && wr_bank == 1'(b)) || (rd_en && rd_bank == 1'(b));
    assign we = wr_en && wr_bank == 1'(b);

    dpd_sram_256x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (we ? wr_addr : rd_addr),
      .wdata   (wr_data),
      .rdata   (bank_rdata[b])
    );
  end

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------

  logic rd_en_d1;
  logic rd_bank_d1;
  logic rd_clk;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      rd_en_d1 <= 1'b0;
    end else begin
      rd_en_d1 <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_d1 <= rd_bank;
  end

  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en_d1),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= bank_rdata[rd_bank_d1];
  end

endmodule
