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

  ref_fordyce_dpd #(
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
  // Masked register responses
  // ------------------------------------------------------------------

`ifdef LOCKSTEP_MASKS
  // Bits of m_sts_tdata left out in the data word of a READ_REG response, by register
  // address, from +lockstep_masks=AA:BBBBBBBB,... While m_sts_tvalid is low the port shows
  // a word left in the status FIFO, which may be such a data word from any earlier response.
  // Such a word is masked only when the two copies show exactly the pair of values that they
  // offered together in a masked response. Packets are followed on the candidate's core clock,
  // the only clock on which m_sts moves.
  localparam int STALE_PAIRS = 256;

  logic [31:0] read_mask [256];
  logic [31:0] packet_header;
  int          word_index;
  logic [31:0] sts_mask;
  logic [31:0] stale_candidate [STALE_PAIRS];
  logic [31:0] stale_reference [STALE_PAIRS];
  logic [31:0] stale_bits      [STALE_PAIRS];
  int          stale_count;

  initial begin
    string       text;
    int          address;
    logic [31:0] bits;
    packet_header = '0;
    word_index    = 0;
    stale_count   = 0;
    for (int a = 0; a < 256; a++) read_mask[a] = '0;
    if (!$value$plusargs("lockstep_masks=%s", text) || text.len() % 12 != 11) begin
      $fatal(1, "LOCKSTEP MASK: no +lockstep_masks=AA:BBBBBBBB,... given");
    end else begin
      for (int start = 0; start + 11 <= text.len(); start += 12) begin
        if ($sscanf(text.substr(start, start + 10), "%h:%h", address, bits) != 2) begin
          $fatal(1, "LOCKSTEP MASK: cannot read '%s'", text.substr(start, start + 10));
        end else begin
          read_mask[address[7:0]] = bits;
          $display("lockstep: m_sts_tdata bits %08h masked in READ_REG responses of register %02h", bits,
                   address[7:0]);
        end
      end
    end
  end

  assign sts_mask = (m_sts_tvalid === 1'b1 && word_index == 1 && packet_header[31:28] == 4'd2) ?
                    read_mask[packet_header[7:0]] : '0;

  function automatic logic [31:0] stale_mask(logic [31:0] current, logic [31:0] previous);
    for (int pair = 0; pair < stale_count; pair++) begin
      if (stale_candidate[pair] === current && stale_reference[pair] === previous) return stale_bits[pair];
    end
    return '0;
  endfunction

  always @(posedge u_candidate.clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 0;
    end else begin
      if ($sampled(sts_mask) != '0 && stale_count < STALE_PAIRS &&
          stale_mask($sampled(m_sts_tdata), $sampled(reference.m_sts_tdata)) == '0) begin
        stale_candidate[stale_count] = $sampled(m_sts_tdata);
        stale_reference[stale_count] = $sampled(reference.m_sts_tdata);
        stale_bits[stale_count]      = $sampled(sts_mask);
        stale_count++;
      end
      if ($sampled(m_sts_tvalid) === 1'b1 && $sampled(m_sts_tready) === 1'b1) begin
        if (word_index == 0) packet_header <= $sampled(m_sts_tdata);
        word_index <= ($sampled(m_sts_tlast) === 1'b1) ? 0 : word_index + 1;
      end
    end
  end
`else
  logic [31:0] sts_mask = '0;
`endif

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

  function automatic void compare(string clock_edge, outputs_t current, outputs_t previous, logic [31:0] mask);
`ifdef LOCKSTEP_MASKS
    if (current.m_sts_tvalid !== 1'b1) mask = stale_mask(current.m_sts_tdata, previous.m_sts_tdata);
`endif
    current.m_sts_tdata  &= ~mask;
    previous.m_sts_tdata &= ~mask;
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
    compare(clk_rf ? "rise of clk_rf" : "fall of clk_rf", $sampled(candidate), $sampled(reference),
            $sampled(sts_mask));
  end

  always @(posedge clk_bb or negedge clk_bb) begin
    edges_bb++;
    compare(clk_bb ? "rise of clk_bb" : "fall of clk_bb", $sampled(candidate), $sampled(reference),
            $sampled(sts_mask));
  end

  always @(posedge scan_clk or negedge scan_clk) begin
    edges_scan++;
    compare(scan_clk ? "rise of scan_clk" : "fall of scan_clk", $sampled(candidate), $sampled(reference),
            $sampled(sts_mask));
  end

  final begin
    $display("LOCKSTEP %s: %0d mismatches at %0d edges (clk_rf %0d, clk_bb %0d, scan_clk %0d)",
             mismatches == 0 && edges_rf + edges_bb + edges_scan > 0 ? "PASS" : "FAIL", mismatches,
             edges_rf + edges_bb + edges_scan, edges_rf, edges_bb, edges_scan);
  end

endmodule
