// ------------------------------------------------------------------
// reset_state_tb.sv  Unknown states on control outputs after reset
// ------------------------------------------------------------------

module reset_state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ------------------------------------------------------------------
  // Timing and limits
  // ------------------------------------------------------------------

  localparam realtime RESET_AT      = 1.0;
  localparam realtime RESET_HOLD    = 60.0;
  localparam realtime PROBE_STEP    = 0.05;
  localparam int      SETTLE_CYCLES = 8;
  localparam int      OPEN_LIMIT    = 64;
  localparam int      CLOSE_LIMIT   = 32;
  localparam int      REOPEN_LIMIT  = 128;
  localparam int      RUN_CYCLES_RF = 1500;
  localparam int      RUN_CYCLES_BB = 1000;
  localparam realtime RUN_LIMIT     = 20000.0;

  // ------------------------------------------------------------------
  // Ports and windows of the check
  // ------------------------------------------------------------------

  localparam int PORTS   = 7;
  localparam int WINDOWS = 4;

  typedef enum int {
    S_TX_TREADY,
    S_OBS_TREADY,
    M_DAC_TVALID,
    M_STS_TVALID,
    M_STS_TLAST,
    M_DAC_TDATA,
    M_STS_TDATA
  } port_t;

  typedef enum int {
    WINDOW_RESET,
    WINDOW_RF,
    WINDOW_SWITCH,
    WINDOW_BB,
    WINDOW_NONE
  } window_t;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // Every edge and every input change falls on a whole picosecond, and the
  // probe samples half a picosecond later, so it never sees a time step in
  // which the design is still settling.
  logic clk_rf   = 1'b0;
  logic clk_bb   = 1'b0;
  logic scan_clk = 1'b0;

  initial forever begin
    #0.470 clk_rf = 1'b1;
    #0.471 clk_rf = 1'b0;
  end

  initial begin
    #0.313;
    forever begin
      #1.017 clk_bb = 1'b1;
      #1.018 clk_bb = 1'b0;
    end
  end

  initial begin
    #0.717;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  // Data and side-band inputs of the idle streams stay unknown on purpose.
  logic        rst_n;
  logic        clk_sel      = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic [31:0] s_tx_tdata;
  logic        s_tx_tvalid  = 1'b0;
  wire         s_tx_tready;
  wire  [31:0] m_dac_tdata;
  wire         m_dac_tvalid;
  logic        m_dac_tready = 1'b1;
  logic [31:0] s_obs_tdata;
  logic        s_obs_tuser;
  logic        s_obs_tlast;
  logic        s_obs_tvalid = 1'b0;
  wire         s_obs_tready;
  wire  [31:0] m_sts_tdata;
  wire         m_sts_tlast;
  wire         m_sts_tvalid;
  logic        m_sts_tready = 1'b1;

  fordyce_dpd dut (
    .clk_rf       (clk_rf),
    .clk_bb       (clk_bb),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .clk_sel      (clk_sel),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_tx_tdata   (s_tx_tdata),
    .s_tx_tvalid  (s_tx_tvalid),
    .s_tx_tready  (s_tx_tready),
    .m_dac_tdata  (m_dac_tdata),
    .m_dac_tvalid (m_dac_tvalid),
    .m_dac_tready (m_dac_tready),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tuser  (s_obs_tuser),
    .s_obs_tlast  (s_obs_tlast),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .m_sts_tdata  (m_sts_tdata),
    .m_sts_tlast  (m_sts_tlast),
    .m_sts_tvalid (m_sts_tvalid),
    .m_sts_tready (m_sts_tready)
  );

  // ------------------------------------------------------------------
  // Failing cases
  // ------------------------------------------------------------------

  // The input register's valid flag misses its reset, which must reach
  // s_tx_tready once the ports open.
`ifdef UNRESET_TX_VALID
  initial force dut.u_tx_in.in_valid = 1'bx;
`endif

  // The port gates stay open, so the unset unit registers reach the
  // handshakes while rst_n is low.
`ifdef UNGATED_PORTS
  initial force dut.rst_core_n = 1'b1;
`endif

  // The output clamp flag misses its reset, which the STATUS read must show.
`ifdef UNRESET_CLIPPED
  initial force dut.u_packet.output_clipped = 1'bx;
`endif

  // ------------------------------------------------------------------
  // Probe
  // ------------------------------------------------------------------

  window_t window = WINDOW_NONE;
  int      unknown_count [PORTS][WINDOWS];
  int      sequence_errors;

  function automatic string port_name(port_t port);
    case (port)
      S_TX_TREADY:  return "s_tx_tready";
      S_OBS_TREADY: return "s_obs_tready";
      M_DAC_TVALID: return "m_dac_tvalid";
      M_STS_TVALID: return "m_sts_tvalid";
      M_STS_TLAST:  return "m_sts_tlast";
      M_DAC_TDATA:  return "m_dac_tdata";
      default:      return "m_sts_tdata";
    endcase
  endfunction

  function automatic string window_name(window_t which);
    case (which)
      WINDOW_RESET:  return "reset";
      WINDOW_RF:     return "clk_rf";
      WINDOW_SWITCH: return "switch";
      default:       return "clk_bb";
    endcase
  endfunction

  // The first miss of a port in a window is reported, the rest are counted
  task automatic miss(port_t port, string value, string rule);
    if (unknown_count[port][window] == 0) begin
      $error("%s is %s at %t in the %s window, %s", port_name(port), value, $realtime,
             window_name(window), rule);
    end
    unknown_count[port][window]++;
  endtask

  task automatic expect_low(port_t port, logic value);
    if (value !== 1'b0) miss(port, $sformatf("%b", value), "must be held low in reset");
  endtask

  task automatic expect_known(port_t port, logic value, string rule);
    if ($isunknown(value)) miss(port, $sformatf("%b", value), rule);
  endtask

  task automatic expect_word(port_t port, logic [31:0] value, string rule);
    if ($isunknown(value)) miss(port, $sformatf("%h", value), rule);
  endtask

  task automatic probe_ports();
    if (window == WINDOW_RESET) begin
      expect_low(S_TX_TREADY,  s_tx_tready);
      expect_low(S_OBS_TREADY, s_obs_tready);
      expect_low(M_DAC_TVALID, m_dac_tvalid);
      expect_low(M_STS_TVALID, m_sts_tvalid);
    end else begin
      expect_known(S_TX_TREADY,  s_tx_tready,  "must be known");
      expect_known(S_OBS_TREADY, s_obs_tready, "must be known");
      expect_known(M_DAC_TVALID, m_dac_tvalid, "must be known");
      expect_known(M_STS_TVALID, m_sts_tvalid, "must be known");
      expect_known(M_STS_TLAST,  m_sts_tlast,  $sformatf("must be known (m_sts_tvalid %b)", m_sts_tvalid));
      if (m_dac_tvalid === 1'b1) expect_word(M_DAC_TDATA, m_dac_tdata, "must be known while m_dac_tvalid is 1");
      if (m_sts_tvalid === 1'b1) expect_word(M_STS_TDATA, m_sts_tdata, "must be known while m_sts_tvalid is 1");
    end
  endtask

  initial begin
    #(RESET_AT + 0.0005);
    forever begin
      probe_ports();
      #PROBE_STEP;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic wait_open(string after, string source, int limit, ref logic clock);
    int cycles = 0;
    while (s_obs_tready !== 1'b1 && cycles < limit) begin
      @(posedge clock);
      cycles++;
    end
    if (s_obs_tready !== 1'b1) begin
      $error("ports still closed %0d %s cycles after %s", limit, source, after);
      sequence_errors++;
    end else begin
      $display("ports open %0d %s cycles after %s", cycles, source, after);
    end
  endtask

  // A READ_REG of STATUS on open ports. The probe checks its response for unknown bits, and
  // the output clamp flag must read 0, since only a corrected sample sets it.
  task automatic read_status(string after, ref logic clock);
    logic [31:0] request;
    logic [31:0] response [$];
    request = {4'd2, 4'd0, 8'h5A, 8'h00, 8'h08};
    @(posedge clock);
    #0.001;
    s_obs_tdata  = request;
    s_obs_tuser  = 1'b1;
    s_obs_tlast  = 1'b1;
    s_obs_tvalid = 1'b1;
    @(negedge clock);
    if (s_obs_tready !== 1'b1) begin
      $error("s_obs_tready is %b when the STATUS read after %s is offered", s_obs_tready, after);
      sequence_errors++;
    end
    @(posedge clock);
    #0.001;
    s_obs_tvalid = 1'b0;
    s_obs_tdata  = 'x;
    s_obs_tuser  = 1'bx;
    s_obs_tlast  = 1'bx;
    for (int cycles = 0; cycles < 32 && response.size() < 2; cycles++) begin
      @(negedge clock);
      if (m_sts_tvalid === 1'b1) response.push_back(m_sts_tdata);
    end
    if (response.size() != 2 || response[0] !== request) begin
      $error("STATUS read after %s: %0d response words, header %h", after, response.size(),
             response.size() > 0 ? response[0] : 32'hx);
      sequence_errors++;
    end else if ($isunknown(response[1]) || response[1][11] !== 1'b0) begin
      $error("STATUS read after %s returns %h, output_clipped must read 0", after, response[1]);
      sequence_errors++;
    end else begin
      $display("STATUS read after %s returns %h", after, response[1]);
    end
  endtask

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    int    failures = sequence_errors;
    string line;
    $display("failing samples by port and window");
    line = pad("port", 14);
    for (int which = 0; which < WINDOWS; which++) begin
      line = {line, pad(window_name(window_t'(which)), which < WINDOWS - 1 ? 8 : 0)};
    end
    $display("%s", line);
    for (int port = 0; port < PORTS; port++) begin
      line = pad(port_name(port_t'(port)), 14);
      for (int which = 0; which < WINDOWS; which++) begin
        line      = {line, pad($sformatf("%0d", unknown_count[port][which]), which < WINDOWS - 1 ? 8 : 0)};
        failures += unknown_count[port][which];
      end
      $display("%s", line);
    end
    $display("%0d failing samples, one every %0d ps", failures, int'(PROBE_STEP * 1000.0));
    if (failures == 0) begin
      $display("RESET_STATE PASS");
    end else begin
      $display("RESET_STATE FAIL");
    end
  endtask

  initial begin
    $timeformat(-9, 4, " ns", 0);

    // Reset from the unknown start
    // rst_n leaves x only after time 0, so every asynchronous reset sees a
    // falling edge that no process can miss.
    #RESET_AT;
    rst_n  = 1'b0;
    window = WINDOW_RESET;
    #RESET_HOLD;
    rst_n = 1'b1;

    // Check point after release
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_rf);
        #0.001;
        window = WINDOW_RF;
      end
      wait_open("rst_n rose", "clk_rf", OPEN_LIMIT, clk_rf);
    join
    read_status("rst_n", clk_rf);
    repeat (RUN_CYCLES_RF) @(posedge clk_rf);

    // Switch to clk_bb
    #0.001;
    clk_sel = 1'b1;
    window  = WINDOW_SWITCH;
    for (int cycles = 0; s_obs_tready !== 1'b0 && cycles < CLOSE_LIMIT; cycles++) @(posedge clk_rf);
    if (s_obs_tready !== 1'b0) begin
      $error("ports still open %0d clk_rf cycles after clk_sel rose", CLOSE_LIMIT);
      sequence_errors++;
    end
    wait_open("the ports closed", "clk_bb", REOPEN_LIMIT, clk_bb);
    #0.001;
    window = WINDOW_BB;
    read_status("the switch to clk_bb", clk_bb);
    repeat (RUN_CYCLES_BB) @(posedge clk_bb);

    report();
    $finish;
  end

  initial begin
    #RUN_LIMIT;
    $error("run not finished after %t", $realtime);
    sequence_errors++;
    report();
    $finish;
  end

endmodule
