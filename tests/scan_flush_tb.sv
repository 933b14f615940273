// ------------------------------------------------------------------
// scan_flush_tb.sv  Shift a pattern through the netlist's scan chains
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_SCAN  = 10.0;
  localparam int  MAX_CYCLES   = 1 << 16;
  localparam int  RESET_CYCLES = 4;

  // ------------------------------------------------------------------
  // Clocks, reset and controls
  // ------------------------------------------------------------------

  logic        scan_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic [7:0]  scan_in  = '0;
  wire  [7:0]  scan_out;

  wire  [31:0] m_dac_tdata;
  wire         m_dac_tvalid;
  wire  [31:0] m_sts_tdata;
  wire         m_sts_tlast;
  wire         m_sts_tvalid;
  wire         s_tx_tready;
  wire         s_obs_tready;

  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // The functional sources stay low, so the root carries scan_clk alone.
  fordyce_dpd dut (
    .clk_rf       (1'b0),
    .clk_bb       (1'b0),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .clk_sel      (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_tx_tdata   (32'd0),
    .s_tx_tvalid  (1'b0),
    .s_tx_tready  (s_tx_tready),
    .m_dac_tdata  (m_dac_tdata),
    .m_dac_tvalid (m_dac_tvalid),
    .m_dac_tready (1'b1),
    .s_obs_tdata  (32'd0),
    .s_obs_tuser  (1'b0),
    .s_obs_tlast  (1'b0),
    .s_obs_tvalid (1'b0),
    .s_obs_tready (s_obs_tready),
    .m_sts_tdata  (m_sts_tdata),
    .m_sts_tlast  (m_sts_tlast),
    .m_sts_tvalid (m_sts_tvalid),
    .m_sts_tready (1'b1)
  );

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // scan_out is sampled on the falling edge before scan_in changes, so the
  // sample of cycle n holds the bit driven in cycle n - length.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FLUSH needs +stimulus=FILE +response=FILE +cycles=N (N up to %0d)", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "SCAN FLUSH cannot write %s", response_file);
    end

    repeat (RESET_CYCLES) @(negedge scan_clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end

    // The last bit is shifted in before the run ends, so a recorded window
    // holds whole cycles.
    @(negedge scan_clk);
    $fclose(response);
    $display("SCAN FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
