// ------------------------------------------------------------------
// state_hold_top.sv  Bank-0 state field held until the LMS takes it
// ------------------------------------------------------------------

module state_hold_top #(
  parameter int SUBBANDS = 1,
  parameter int STAGE    = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_sync_n,
  input  logic                   run_next,
  input  logic                   cfg_beat,
  input  logic [31:0]            obs_data,
  input  logic                   obs_last,
  input  logic                   m_sts_tready,
  input  logic [1:0]             bank_full,
  input  logic [11:0]            bank_state,
  input  logic [15:0]            bank_epoch,
  input  logic [103:0]           cap_rd_data,
  input  logic                   capture_busy,
  input  logic                   capture_discard,
  input  logic [31:0]            gain_used
);

  // ------------------------------------------------------------------
  // Units as connected in the top
  // ------------------------------------------------------------------

  logic                   ident_rst_n;
  logic                   soft_reset;
  logic [1:0]             bank_release;
  logic                   cap_rd_en;
  logic                   cap_rd_bank;
  logic [8:0]             cap_rd_addr;
  logic [1:0]             dec_full;
  logic [11:0]            dec_state;
  logic [15:0]            dec_epoch;
  logic [1:0]             dec_release;
  logic                   dec_rd_en;
  logic                   dec_rd_bank;
  logic [7:0]             dec_rd_addr;
  logic [64*SUBBANDS-1:0] dec_rd_data;
  logic                   analysis_busy;
  logic                   lms_busy;

  logic [5:0]             cfg_state;
  logic [24*SUBBANDS-1:0] cfg_nco_freq;
  logic [3:0]             cfg_step;
  logic [2:0]             cfg_iter;
  logic                   coef_req;
  logic                   coef_we;
  logic [5:0]             coef_addr;
  logic [255:0]           coef_wdata;
  logic                   coef_ack;
  logic [255:0]           coef_rdata;
  logic                   act_load;
  logic [96*SUBBANDS-1:0] act_coef;
  logic [7:0]             coef_epoch;
  logic                   pass_done;
  logic                   pass_discard;

  assign ident_rst_n = rst_sync_n & ~soft_reset;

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
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .act_load     (act_load),
    .act_coef     (act_coef),
    .coef_epoch   (coef_epoch),
    .pass_done    (pass_done),
    .pass_discard (pass_discard),
    .busy         (lms_busy)
  );

  dpd_packet #(
    .SUBBANDS (SUBBANDS)
  ) u_packet (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_core_n      (rst_sync_n),
    .run_next        (run_next),
    .cfg_beat        (cfg_beat),
    .obs_data        (obs_data),
    .obs_last        (obs_last),
    .m_sts_tdata     (),
    .m_sts_tlast     (),
    .m_sts_tvalid    (),
    .m_sts_tready    (m_sts_tready),
    .cfg_correct     (),
    .cfg_identify    (),
    .cfg_gain_track  (),
    .cfg_state       (cfg_state),
    .cfg_align       (),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_step        (cfg_step),
    .cfg_iter        (cfg_iter),
    .cfg_gain        (),
    .soft_reset      (soft_reset),
    .capture_request (),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .pass_busy       (capture_busy | analysis_busy | (|dec_full) | lms_busy),
    .bank_full       (bank_full),
    .pass_done       (pass_done),
    .pass_discard    (pass_discard),
    .capture_discard (capture_discard),
    .gain_used       (gain_used)
  );

  // ------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------

  // The run lemma is proved first and then assumed by the hold proof. A
  // trace checks the hold assertion alone from the reset.
  localparam int STAGE_LEMMA = 0;
  localparam int STAGE_HOLD  = 1;
  localparam int STAGE_TRACE = 2;

  // ------------------------------------------------------------------
  // Reset in the first cycle
  // ------------------------------------------------------------------

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_sync_n);
    end
  end

  // ------------------------------------------------------------------
  // Run age of the analysis
  // ------------------------------------------------------------------

  // Cycles since the analysis last started, held at RUN_AGE_MAX
  localparam logic [5:0] RUN_AGE_MAX = 6'd63;

  logic [5:0] run_age;

  always_ff @(posedge clk) begin
    if (!ident_rst_n || u_analysis.start) begin
      run_age <= '0;
    end else if (run_age != RUN_AGE_MAX) begin
      run_age <= run_age + 6'd1;
    end
  end

  // No run finishes younger
  always_comb begin
    if (reset_seen && ident_rst_n && u_analysis.finish_now) begin
      if (STAGE == STAGE_LEMMA) begin
        assert (u_analysis.busy && run_age == RUN_AGE_MAX);
      end else if (STAGE == STAGE_HOLD) begin
        assume (u_analysis.busy && run_age == RUN_AGE_MAX);
      end
    end
  end

  // ------------------------------------------------------------------
  // Bank-1 finish since the last bank-0 finish
  // ------------------------------------------------------------------

  // Set by the only event that changes the mutant's bank-0 field, and
  // cleared by the events that rewrite it in both forms.
  logic bank1_finished;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      bank1_finished <= 1'b0;
    end else if (u_analysis.finish_now) begin
      bank1_finished <= u_analysis.dec_bank;
    end
  end

  // The LMS takes the bank-0 field only here
  always_comb begin
    if (STAGE != STAGE_LEMMA && reset_seen && ident_rst_n && u_lms.start && !u_lms.bank_next) begin
      assert (!bank1_finished);
    end
  end

  // ------------------------------------------------------------------
  // Strengthening invariants
  // ------------------------------------------------------------------

  localparam logic [2:0] PASS_IDLE   = 3'd0;
  localparam logic [2:0] PASS_READ   = 3'd1;
  localparam logic [2:0] PASS_DRAIN  = 3'd2;
  localparam logic [2:0] PASS_FETCH  = 3'd3;
  localparam logic [2:0] PASS_WAIT   = 3'd4;
  localparam logic [2:0] PASS_COMMIT = 3'd5;
  localparam logic [5:0] TAIL_AGE    = 6'd12;

  logic [2:0] pass;
  logic       lms_bank;
  logic       analysis_bank;
  logic       reading;
  logic       waiting;

  assign pass          = u_lms.pass;
  assign lms_bank      = u_lms.bank_next;
  assign analysis_bank = u_analysis.dec_bank;
  assign reading       = pass == PASS_READ || pass == PASS_DRAIN;
  assign waiting       = pass == PASS_FETCH || pass == PASS_WAIT || pass == PASS_COMMIT || pass == PASS_IDLE;

  // A state load never follows another, so FETCH and COMMIT wait one cycle
  // at most. While the LMS waits with the analysis a bank ahead, that run
  // started after the release and is at most TAIL_AGE cycles old.
  always_comb begin
    if (STAGE == STAGE_HOLD && reset_seen && ident_rst_n) begin
      assert (pass <= PASS_COMMIT);
      assert (!u_lms.u_store.state_request || u_packet.parse_state == 2'd0);
      assert (pass != PASS_WAIT || (u_lms.u_store.lms_read_1 != u_lms.lms_word_ready));
      assert (dec_release == 2'b00 || (pass == PASS_FETCH && dec_release == (lms_bank ? 2'b01 : 2'b10)));
      assert (!u_analysis.busy || !dec_full[analysis_bank]);
      assert (!reading || (dec_full[lms_bank] && dec_rd_bank == lms_bank));
      assert (!reading || dec_full[!lms_bank] == (analysis_bank == lms_bank));
      assert (!waiting || dec_full[lms_bank] == (analysis_bank != lms_bank));
      assert (!waiting || !dec_full[!lms_bank] || dec_release != 2'b00);
      assert (!bank1_finished || analysis_bank == 1'b0);
      assert (!(waiting && analysis_bank != lms_bank && u_analysis.busy) || run_age <= TAIL_AGE);
    end
  end

endmodule
