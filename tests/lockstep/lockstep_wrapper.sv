// ------------------------------------------------------------------
// lockstep_wrapper.sv  Current and reference RTL compared at every edge
// ------------------------------------------------------------------

module fordyce_dpd #(
  parameter int SUBBANDS = 1
) (
  input  logic        clk_rf,
  input  logic        clk_bb,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        clk_sel,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] s_tx_tdata,
  input  logic        s_tx_tvalid,
  output logic        s_tx_tready,

  output logic [31:0] m_dac_tdata,
  output logic        m_dac_tvalid,
  input  logic        m_dac_tready,

  input  logic [31:0] s_obs_tdata,
  input  logic        s_obs_tuser,
  input  logic        s_obs_tlast,
  input  logic        s_obs_tvalid,
  output logic        s_obs_tready,

  output logic [31:0] m_sts_tdata,
  output logic        m_sts_tlast,
  output logic        m_sts_tvalid,
  input  logic        m_sts_tready
);

  localparam int REPORTS = 8;

  // ------------------------------------------------------------------
  // Both designs
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  scan_out;
    logic        s_tx_tready;
    logic [31:0] m_dac_tdata;
    logic        m_dac_tvalid;
    logic        s_obs_tready;
    logic [31:0] m_sts_tdata;
    logic        m_sts_tlast;
    logic        m_sts_tvalid;
  } outputs_t;

  outputs_t candidate;
  outputs_t reference;

  dut_fordyce_dpd #(
    .SUBBANDS (SUBBANDS)
  ) u_candidate (
    .*
  );

  r11_fordyce_dpd #(
    .SUBBANDS (SUBBANDS)
  ) u_reference (
    .*,
    .scan_out     (reference.scan_out),
    .s_tx_tready  (reference.s_tx_tready),
    .m_dac_tdata  (reference.m_dac_tdata),
    .m_dac_tvalid (reference.m_dac_tvalid),
    .s_obs_tready (reference.s_obs_tready),
    .m_sts_tdata  (reference.m_sts_tdata),
    .m_sts_tlast  (reference.m_sts_tlast),
    .m_sts_tvalid (reference.m_sts_tvalid)
  );

  assign candidate = '{scan_out, s_tx_tready, m_dac_tdata, m_dac_tvalid, s_obs_tready, m_sts_tdata,
                       m_sts_tlast, m_sts_tvalid};

  // ------------------------------------------------------------------
  // Comparison
  // ------------------------------------------------------------------

  longint edges_rf;
  longint edges_bb;
  longint edges_scan;
  longint mismatches;

  function automatic void report(string clock_edge, string port, string current, string previous);
    mismatches++;
    if (mismatches <= REPORTS) begin
      $error("[%0t] LOCKSTEP MISMATCH %s at %s: current %s, reference %s", $realtime, port, clock_edge, current,
             previous);
    end
  endfunction

  function automatic void compare(string clock_edge, outputs_t current, outputs_t previous);
    if (current === previous) return;
    if (current.scan_out !== previous.scan_out)
      report(clock_edge, "scan_out", $sformatf("%h", current.scan_out), $sformatf("%h", previous.scan_out));
    if (current.s_tx_tready !== previous.s_tx_tready)
      report(clock_edge, "s_tx_tready", $sformatf("%b", current.s_tx_tready), $sformatf("%b", previous.s_tx_tready));
    if (current.m_dac_tdata !== previous.m_dac_tdata)
      report(clock_edge, "m_dac_tdata", $sformatf("%h", current.m_dac_tdata), $sformatf("%h", previous.m_dac_tdata));
    if (current.m_dac_tvalid !== previous.m_dac_tvalid)
      report(clock_edge, "m_dac_tvalid", $sformatf("%b", current.m_dac_tvalid),
             $sformatf("%b", previous.m_dac_tvalid));
    if (current.s_obs_tready !== previous.s_obs_tready)
      report(clock_edge, "s_obs_tready", $sformatf("%b", current.s_obs_tready),
             $sformatf("%b", previous.s_obs_tready));
    if (current.m_sts_tdata !== previous.m_sts_tdata)
      report(clock_edge, "m_sts_tdata", $sformatf("%h", current.m_sts_tdata), $sformatf("%h", previous.m_sts_tdata));
    if (current.m_sts_tlast !== previous.m_sts_tlast)
      report(clock_edge, "m_sts_tlast", $sformatf("%b", current.m_sts_tlast), $sformatf("%b", previous.m_sts_tlast));
    if (current.m_sts_tvalid !== previous.m_sts_tvalid)
      report(clock_edge, "m_sts_tvalid", $sformatf("%b", current.m_sts_tvalid),
             $sformatf("%b", previous.m_sts_tvalid));
  endfunction

  // The ports are read as they stood just before the edge. At the edge itself
  // the bench's own inputs and the two copies settle in no fixed order, which
  // would report differences of a single time step.
  always @(posedge clk_rf or negedge clk_rf) begin
    edges_rf++;
    compare(clk_rf ? "rise of clk_rf" : "fall of clk_rf", $sampled(candidate), $sampled(reference));
  end

  always @(posedge clk_bb or negedge clk_bb) begin
    edges_bb++;
    compare(clk_bb ? "rise of clk_bb" : "fall of clk_bb", $sampled(candidate), $sampled(reference));
  end

  always @(posedge scan_clk or negedge scan_clk) begin
    edges_scan++;
    compare(scan_clk ? "rise of scan_clk" : "fall of scan_clk", $sampled(candidate), $sampled(reference));
  end

  final begin
    $display("LOCKSTEP %s: %0d mismatches at %0d edges (clk_rf %0d, clk_bb %0d, scan_clk %0d)",
             mismatches == 0 && edges_rf + edges_bb + edges_scan > 0 ? "PASS" : "FAIL", mismatches,
             edges_rf + edges_bb + edges_scan, edges_rf, edges_bb, edges_scan);
  end

endmodule
