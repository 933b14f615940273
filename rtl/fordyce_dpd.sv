// ------------------------------------------------------------------
// fordyce_dpd.sv  Sub-band digital predistortion engine, top level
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

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic                    clk;
  logic                    rst_core_n;
  logic                    rst_sync_n;
  logic                    ident_rst_n;
  logic                    run;
  logic                    run_next;
  logic                    drained;
  logic                    advance;
  logic                    in_valid_next;
  logic                    obs_beat;
  logic                    cfg_beat;

  logic                    tx_ready;
  logic                    dac_valid;
  logic                    sts_valid;

  logic [15:0]             x_i;
  logic [15:0]             x_q;
  logic [15:0]             x34_i;
  logic [15:0]             x34_q;
  logic [15:0]             y_i;
  logic [15:0]             y_q;
  logic [11:0]             main_phi1_i;
  logic [11:0]             main_phi1_q;
  logic [11:0]             main_phi2_i;
  logic [11:0]             main_phi2_q;
  logic [11:0]             main_phi3_i;
  logic [11:0]             main_phi3_q;

  logic [15:0]             xa_i;
  logic [15:0]             xa_q;
  logic [15:0]             ya_i;
  logic [15:0]             ya_q;
  logic                    aligned_valid;
  logic                    basis_en;
  logic [11:0]             capture_phi1_i;
  logic [11:0]             capture_phi1_q;
  logic [11:0]             capture_phi2_i;
  logic [11:0]             capture_phi2_q;
  logic [11:0]             capture_phi3_i;
  logic [11:0]             capture_phi3_q;

  logic                    cap_rd_en;
  logic                    cap_rd_bank;
  logic [8:0]              cap_rd_addr;
  logic [103:0]            cap_rd_data;
  logic [1:0]              bank_full;
  logic [11:0]             bank_state;
  logic [15:0]             bank_epoch;
  logic [1:0]              bank_release;

  logic                    dec_rd_en;
  logic                    dec_rd_bank;
  logic [7:0]              dec_rd_addr;
  logic [64*SUBBANDS-1:0]  dec_rd_data;
  logic [1:0]              dec_full;
  logic [11:0]             dec_state;
  logic [15:0]             dec_epoch;
  logic [1:0]              dec_release;

  logic                    cfg_correct;
  logic                    cfg_identify;
  logic                    cfg_gain_track;
  logic [5:0]              cfg_state;
  logic [7:0]              cfg_align;
  logic [24*SUBBANDS-1:0]  cfg_nco_freq;
  logic [3:0]              cfg_step;
  logic [2:0]              cfg_iter;
  logic [31:0]             cfg_gain;
  logic                    soft_reset;
  logic                    capture_request;

  logic                    coef_req;
  logic                    coef_we;
  logic [5:0]              coef_addr;
  logic [255:0]            coef_wdata;
  logic [1:0]              writes_ahead;
  logic                    coef_ack;
  logic [255:0]            coef_rdata;
  logic                    act_load;
  logic [96*SUBBANDS-1:0]  act_coef;
  logic [7:0]              coef_epoch;

  logic                    analysis_busy;
  logic                    lms_busy;
  logic                    capture_busy;
  logic                    pass_done;
  logic                    pass_discard;
  logic                    capture_discard;
  logic [31:0]             gain_used;
  logic [1:0]              clipped;

  // ------------------------------------------------------------------
  // Clocks, resets and port gating
  // ------------------------------------------------------------------

  dpd_clock u_clock (
    .clk_rf     (clk_rf),
    .clk_bb     (clk_bb),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .clk_sel    (clk_sel),
    .drained    (drained),
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_sync_n (rst_sync_n),
    .run        (run),
    .run_next   (run_next)
  );

  assign ident_rst_n = rst_sync_n & ~soft_reset;

  // The core clock stops during reset, so the handshakes are forced low by gates, not by registers.
  assign s_tx_tready  = rst_core_n & tx_ready;
  assign s_obs_tready = rst_core_n & run;
  assign m_dac_tvalid = rst_core_n & dac_valid;
  assign m_sts_tvalid = rst_core_n & sts_valid;

  assign obs_beat = s_obs_tvalid & s_obs_tready & ~s_obs_tuser;
  assign cfg_beat = s_obs_tvalid & s_obs_tready & s_obs_tuser;
  assign drained  = ~dac_valid & ~sts_valid;

  // Scan chains are stitched in the layout.
  assign scan_out = 8'h00;

  // ------------------------------------------------------------------
  // Main path
  // ------------------------------------------------------------------

  dpd_tx_in u_tx_in (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_core_n    (rst_sync_n),
    .run           (run),
    .advance       (advance),
    .s_tx_tdata    (s_tx_tdata),
    .s_tx_tvalid   (s_tx_tvalid),
    .s_tx_tready   (tx_ready),
    .in_valid_next (in_valid_next),
    .x_i           (x_i),
    .x_q           (x_q)
  );

  dpd_basis u_basis_main (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_sync_n),
    .en         (advance),
    .x_i        (x_i),
    .x_q        (x_q),
    .phi1_i     (main_phi1_i),
    .phi1_q     (main_phi1_q),
    .phi2_i     (main_phi2_i),
    .phi2_q     (main_phi2_q),
    .phi3_i     (main_phi3_i),
    .phi3_q     (main_phi3_q)
  );

  dpd_main_delay u_main_delay (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_sync_n),
    .advance    (advance),
    .x_i        (x_i),
    .x_q        (x_q),
    .x34_i      (x34_i),
    .x34_q      (x34_q)
  );

  dpd_actuator #(
    .SUBBANDS (SUBBANDS)
  ) u_actuator (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_sync_n),
    .advance      (advance),
    .phi1_i       (main_phi1_i),
    .phi1_q       (main_phi1_q),
    .phi2_i       (main_phi2_i),
    .phi2_q       (main_phi2_q),
    .phi3_i       (main_phi3_i),
    .phi3_q       (main_phi3_q),
    .x34_i        (x34_i),
    .x34_q        (x34_q),
    .cfg_correct  (cfg_correct),
    .cfg_nco_freq (cfg_nco_freq),
    .coef_load    (act_load),
    .coef_data    (act_coef),
    .y_i          (y_i),
    .y_q          (y_q),
    .clipped      (clipped)
  );

  dpd_dac_out u_dac_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_core_n    (rst_sync_n),
    .run           (run),
    .run_next      (run_next),
    .in_valid_next (in_valid_next),
    .y_i           (y_i),
    .y_q           (y_q),
    .advance       (advance),
    .m_dac_tdata   (m_dac_tdata),
    .m_dac_tvalid  (dac_valid),
    .m_dac_tready  (m_dac_tready)
  );

  // ------------------------------------------------------------------
  // Identification path
  // ------------------------------------------------------------------

  dpd_align u_align (
    .clk           (clk),
    .scan_en       (scan_en),
    .ident_rst_n   (ident_rst_n),
    .advance       (advance),
    .x34_i         (x34_i),
    .x34_q         (x34_q),
    .obs_beat      (obs_beat),
    .obs_data      (s_obs_tdata),
    .cfg_align     (cfg_align),
    .xa_i          (xa_i),
    .xa_q          (xa_q),
    .ya_i          (ya_i),
    .ya_q          (ya_q),
    .aligned_valid (aligned_valid)
  );

  dpd_basis u_basis_capture (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_sync_n),
    .en         (basis_en),
    .x_i        (xa_i),
    .x_q        (xa_q),
    .phi1_i     (capture_phi1_i),
    .phi1_q     (capture_phi1_q),
    .phi2_i     (capture_phi2_i),
    .phi2_q     (capture_phi2_q),
    .phi3_i     (capture_phi3_i),
    .phi3_q     (capture_phi3_q)
  );

  dpd_capture u_capture (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_core_n      (rst_sync_n),
    .ident_rst_n     (ident_rst_n),
    .run             (run),
    .advance         (advance),
    .obs_beat        (obs_beat),
    .cfg_beat        (cfg_beat),
    .act_load        (act_load),
    .pass_active     (analysis_busy | (|dec_full) | lms_busy),
    .cfg_identify    (cfg_identify),
    .capture_request (capture_request),
    .cfg_gain_track  (cfg_gain_track),
    .cfg_gain        (cfg_gain),
    .cfg_align       (cfg_align),
    .cfg_state       (cfg_state),
    .coef_epoch      (coef_epoch),
    .xa_i            (xa_i),
    .xa_q            (xa_q),
    .ya_i            (ya_i),
    .ya_q            (ya_q),
    .aligned_valid   (aligned_valid),
    .basis_en        (basis_en),
    .phi1_i          (capture_phi1_i),
    .phi1_q          (capture_phi1_q),
    .phi2_i          (capture_phi2_i),
    .phi2_q          (capture_phi2_q),
    .phi3_i          (capture_phi3_i),
    .phi3_q          (capture_phi3_q),
    .cap_rd_en       (cap_rd_en),
    .cap_rd_bank     (cap_rd_bank),
    .cap_rd_addr     (cap_rd_addr),
    .cap_rd_data     (cap_rd_data),
    .bank_full       (bank_full),
    .bank_state      (bank_state),
    .bank_epoch      (bank_epoch),
    .bank_release    (bank_release),
    .gain_used       (gain_used),
    .capture_discard (capture_discard),
    .capture_busy    (capture_busy)
  );

  dpd_analysis #(
    .SUBBANDS (SUBBANDS)
  ) u_analysis (
    .clk          (clk),
    .scan_en      (scan_en),
    .ident_rst_n  (ident_rst_n),
    .cfg_nco_freq (cfg_nco_freq),
    .bank_full    (bank_full),
    .bank_state   (bank_state),
    .bank_epoch   (bank_epoch),
    .bank_release (bank_release),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_bank  (cap_rd_bank),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .dec_full     (dec_full),
    .dec_state    (dec_state),
    .dec_epoch    (dec_epoch),
    .dec_release  (dec_release),
    .dec_rd_en    (dec_rd_en),
    .dec_rd_bank  (dec_rd_bank),
    .dec_rd_addr  (dec_rd_addr),
    .dec_rd_data  (dec_rd_data),
    .busy         (analysis_busy)
  );

  dpd_lms #(
    .SUBBANDS (SUBBANDS)
  ) u_lms (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_sync_n),
    .ident_rst_n  (ident_rst_n),
    .cfg_state    (cfg_state),
    .cfg_step     (cfg_step),
    .cfg_iter     (cfg_iter),
    .dec_full     (dec_full),
    .dec_state    (dec_state),
    .dec_epoch    (dec_epoch),
    .dec_release  (dec_release),
    .dec_rd_en    (dec_rd_en),
    .dec_rd_bank  (dec_rd_bank),
    .dec_rd_addr  (dec_rd_addr),
    .dec_rd_data  (dec_rd_data),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .writes_ahead (writes_ahead),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .act_load     (act_load),
    .act_coef     (act_coef),
    .coef_epoch   (coef_epoch),
    .pass_done    (pass_done),
    .pass_discard (pass_discard),
    .busy         (lms_busy)
  );

  // ------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------

  dpd_packet #(
    .SUBBANDS (SUBBANDS)
  ) u_packet (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_core_n      (rst_sync_n),
    .run_next        (run_next),
    .cfg_beat        (cfg_beat),
    .obs_data        (s_obs_tdata),
    .obs_last        (s_obs_tlast),
    .m_sts_tdata     (m_sts_tdata),
    .m_sts_tlast     (m_sts_tlast),
    .m_sts_tvalid    (sts_valid),
    .m_sts_tready    (m_sts_tready),
    .cfg_correct     (cfg_correct),
    .cfg_identify    (cfg_identify),
    .cfg_gain_track  (cfg_gain_track),
    .cfg_state       (cfg_state),
    .cfg_align       (cfg_align),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_step        (cfg_step),
    .cfg_iter        (cfg_iter),
    .cfg_gain        (cfg_gain),
    .soft_reset      (soft_reset),
    .capture_request (capture_request),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .writes_ahead    (writes_ahead),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .pass_busy       (capture_busy | analysis_busy | (|dec_full) | lms_busy),
    .bank_full       (bank_full),
    .pass_done       (pass_done),
    .pass_discard    (pass_discard),
    .capture_discard (capture_discard),
    .clipped         (clipped),
    .gain_used       (gain_used)
  );

endmodule
