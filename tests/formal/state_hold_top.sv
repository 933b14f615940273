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
  input  logic [1:0]             free_fill,
  input  logic [11:0]            bank_state,
  input  logic [15:0]            bank_epoch,
  input  logic [103:0]           cap_rd_data,
  input  logic                   capture_busy,
  input  logic                   capture_discard,
  input  logic [31:0]            gain_used,
  input  logic                   run,
  input  logic                   advance,
  input  logic                   obs_beat,
  input  logic                   cfg_identify,
  input  logic [15:0]            xa_i,
  input  logic [15:0]            xa_q,
  input  logic [15:0]            ya_i,
  input  logic [15:0]            ya_q,
  input  logic                   aligned_valid,
  input  logic [71:0]            phi
);

  // ------------------------------------------------------------------
  // Units as connected in the top
  // ------------------------------------------------------------------

  logic                   ident_rst_n;
  logic                   soft_reset;
  logic [1:0]             bank_full;
  logic                   pass_active;
  logic                   capture_request;
  logic [7:0]             cfg_align;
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
  logic [1:0]             writes_ahead;
  logic                   coef_ack;
  logic [255:0]           coef_rdata;
  logic                   act_load;
  logic [96*SUBBANDS-1:0] act_coef;
  logic [7:0]             coef_epoch;
  logic                   pass_done;
  logic                   pass_discard;

  assign ident_rst_n = rst_sync_n & ~soft_reset;
  assign pass_active = analysis_busy | (|dec_full) | lms_busy;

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
    .cfg_align       (cfg_align),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_step        (cfg_step),
    .cfg_iter        (cfg_iter),
    .cfg_gain        (),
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
    .gain_used       (gain_used)
  );

  // ------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------

  // The serial rule is proved on the capture unit as connected, and the run
  // lemma on the analysis. The hold proof assumes both, with the capture unit
  // replaced by its bank flags. A trace checks one assertion alone from the
  // reset: the hold with the bank flags, or the serial rule with the capture
  // unit.
  localparam int STAGE_LEMMA         = 0;
  localparam int STAGE_HOLD          = 1;
  localparam int STAGE_TRACE         = 2;
  localparam int STAGE_SERIAL        = 3;
  localparam int STAGE_CAPTURE_TRACE = 4;

  localparam bit WITH_CAPTURE = STAGE == STAGE_SERIAL || STAGE == STAGE_CAPTURE_TRACE;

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
  // Capture banks
  // ------------------------------------------------------------------

  // Without the capture unit, a bank fills on a free event and empties on its
  // release or a reset, as the unit's bank flags do.
  logic [1:0] fill;

  if (WITH_CAPTURE) begin : g_capture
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
      .pass_active     (pass_active),
      .cfg_identify    (cfg_identify),
      .capture_request (capture_request),
      .cfg_gain_track  (1'b0),
      .cfg_gain        (gain_used),
      .cfg_align       (cfg_align),
      .cfg_state       (cfg_state),
      .coef_epoch      (coef_epoch),
      .xa_i            (xa_i),
      .xa_q            (xa_q),
      .ya_i            (ya_i),
      .ya_q            (ya_q),
      .aligned_valid   (aligned_valid),
      .basis_en        (),
      .phi1_i          (phi[11:0]),
      .phi1_q          (phi[23:12]),
      .phi2_i          (phi[35:24]),
      .phi2_q          (phi[47:36]),
      .phi3_i          (phi[59:48]),
      .phi3_q          (phi[71:60]),
      .cap_rd_en       (cap_rd_en),
      .cap_rd_bank     (cap_rd_bank),
      .cap_rd_addr     (cap_rd_addr),
      .cap_rd_data     (),
      .bank_full       (bank_full),
      .bank_state      (),
      .bank_epoch      (),
      .bank_release    (bank_release),
      .gain_used       (),
      .capture_discard (),
      .capture_busy    ()
    );

    assign fill = {u_capture.write_bank, ~u_capture.write_bank} & {2{u_capture.write_end}};
  end else begin : g_flags
    logic [1:0] flags;

    always_ff @(posedge clk) begin
      if (!ident_rst_n) begin
        flags <= '0;
      end else begin
        flags <= (flags & ~bank_release) | fill;
      end
    end

    assign fill      = free_fill;
    assign bank_full = flags;
  end

  // ------------------------------------------------------------------
  // Serial rule
  // ------------------------------------------------------------------

  // A capture bank fills only while no pass is in flight and both banks are
  // empty, so one pass at a time runs from capture to store.
  logic serial_rule;

  assign serial_rule = fill == 2'b00 || (!pass_active && bank_full == 2'b00 && (fill == 2'b01 || fill == 2'b10));

  always_comb begin
    if (reset_seen && ident_rst_n) begin
      if (WITH_CAPTURE) begin
        assert (serial_rule);
      end else begin
        assume (serial_rule);
      end
    end
  end

  // ------------------------------------------------------------------
  // Run schedule of the analysis
  // ------------------------------------------------------------------

  // A run steps through a fixed schedule of slots from its start, whatever its
  // data: 21 slots ahead of sample 0, then two read passes and the start of a
  // third of 536 slots each. Position 0 is the cycle after the start.
  localparam int PRELUDE     = 21;
  localparam int PASS_SLOTS  = 536;
  localparam int EMIT_DELAY  = 13;
  localparam int RELEASE_AT  = PRELUDE + PASS_SLOTS + 511 + 3;
  localparam int FINISH_AT   = PRELUDE + PASS_SLOTS + 529 + EMIT_DELAY;

  function automatic int pass_at(int position);
    if (position < PRELUDE + PASS_SLOTS) return 0;
    if (position < PRELUDE + 2 * PASS_SLOTS) return 1;
    return 2;
  endfunction

  function automatic int slot_at(int position);
    if (position < PRELUDE) return 1003 + position;
    return position - PRELUDE - PASS_SLOTS * pass_at(position);
  endfunction

  function automatic bit read_at(int position);
    return slot_at(position) < 512 && pass_at(position) < 2;
  endfunction

  // Output k of a read pass is due at slot 4k + 21
  function automatic bit emit_at(int position);
    int slot;
    slot = slot_at(position);
    return position >= PRELUDE && pass_at(position) < 2 && slot % 4 == 1 && slot >= 21 && slot <= 529;
  endfunction

  function automatic int emits_before(int position);
    int slot;
    int count;
    if (position <= PRELUDE) return 0;
    if (pass_at(position) == 2) return 256;
    slot  = slot_at(position);
    count = (slot < 22) ? 0 : (slot - 2) / 4 - 4;
    return 128 * pass_at(position) + ((count > 128) ? 128 : count);
  endfunction

  logic [10:0] position;

  always_ff @(posedge clk) begin
    if (!ident_rst_n || u_analysis.start) begin
      position <= '0;
    end else if (u_analysis.busy && position != 11'h7ff) begin
      position <= position + 11'd1;
    end
  end

  // A run releases its capture bank once, and finishes only after that
  logic released;

  always_ff @(posedge clk) begin
    if (!ident_rst_n || u_analysis.start) begin
      released <= 1'b0;
    end else if (bank_release != 2'b00) begin
      released <= 1'b1;
    end
  end

  logic run_lemma;

  assign run_lemma = (!u_analysis.finish_now || (u_analysis.busy && released)) &&
                     (bank_release == 2'b00 ||
                      (u_analysis.busy && !released && bank_release == (cap_rd_bank ? 2'b10 : 2'b01)));

  // The schedule is proved by induction over the position
  int at;

  assign at = int'(position);

  always_comb begin
    if (reset_seen && ident_rst_n) begin
      if (STAGE == STAGE_LEMMA) begin
        assert (run_lemma);
        if (u_analysis.busy) begin
          assert (at <= FINISH_AT);
          assert (int'(u_analysis.slot) == slot_at(at) && int'(u_analysis.slot_pass) == pass_at(at));
          assert (int'(u_analysis.write_count) == emits_before(at - EMIT_DELAY) % 256);
          for (int stage = 1; stage <= EMIT_DELAY; stage++) begin
            assert (u_analysis.emit_delay[stage] == (at >= stage && emit_at(at - stage)));
          end
          assert (cap_rd_en == (at >= 1 && read_at(at)));
          for (int stage = 1; stage <= 3; stage++) begin
            assert (u_analysis.valid[stage] == (at >= stage + 1 && read_at(at - stage)));
          end
          for (int stage = 1; stage <= 2; stage++) begin
            if (at >= stage + 1) begin
              assert (u_analysis.tag[stage] == {pass_at(at - stage) == 1, slot_at(at - stage) == 511});
            end
          end
          assert (bank_release == ((at == RELEASE_AT) ? (cap_rd_bank ? 2'b10 : 2'b01) : 2'b00));
          assert (released == (at > RELEASE_AT));
        end else begin
          assert (u_analysis.emit_delay == '0 && !cap_rd_en && u_analysis.valid == '0 && bank_release == 2'b00);
        end
      end else if (STAGE == STAGE_HOLD) begin
        assume (run_lemma);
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
    if ((STAGE == STAGE_HOLD || STAGE == STAGE_TRACE) && reset_seen && ident_rst_n && u_lms.start &&
        !u_lms.bank_next) begin
      assert (!bank1_finished);
    end
  end

  // ------------------------------------------------------------------
  // Strengthening invariants
  // ------------------------------------------------------------------

  // While a capture bank is full or the analysis runs, no decimated bank is
  // full and the LMS is idle. A run holds only its own capture bank, and none
  // once it has released it.
  always_comb begin
    if (STAGE == STAGE_HOLD && reset_seen && ident_rst_n) begin
      assert (bank_full != 2'b11);
      assert (!u_analysis.busy || (dec_full == 2'b00 && !lms_busy));
      assert (u_analysis.busy || bank_full == 2'b00 || (dec_full == 2'b00 && !lms_busy));
      assert (!u_analysis.busy || !bank_full[!cap_rd_bank]);
      assert (!u_analysis.busy || !released || !bank_full[cap_rd_bank]);
      assert (!bank1_finished || !dec_full[0]);
    end
  end

endmodule
