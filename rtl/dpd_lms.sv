// ------------------------------------------------------------------
// dpd_lms.sv  Delayed LMS engine and coefficient set store
// ------------------------------------------------------------------

module dpd_lms #(
  parameter int SUBBANDS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_core_n,
  input  logic                   ident_rst_n,
  input  logic [5:0]             cfg_state,
  input  logic [3:0]             cfg_step,
  input  logic [2:0]             cfg_iter,
  input  logic [1:0]             dec_full,
  input  logic [11:0]            dec_state,
  input  logic [15:0]            dec_epoch,
  output logic [1:0]             dec_release,
  output logic                   dec_rd_en,
  output logic                   dec_rd_bank,
  output logic [7:0]             dec_rd_addr,
  input  logic [64*SUBBANDS-1:0] dec_rd_data,
  input  logic                   coef_req,
  input  logic                   coef_we,
  input  logic [5:0]             coef_addr,
  input  logic [255:0]           coef_wdata,
  input  logic [1:0]             writes_ahead,
  output logic                   coef_ack,
  output logic [255:0]           coef_rdata,
  output logic                   act_load,
  output logic [96*SUBBANDS-1:0] act_coef,
  output logic [7:0]             coef_epoch,
  output logic                   pass_done,
  output logic                   pass_discard,
  output logic                   busy
);

  localparam int FIELDS = 120 * SUBBANDS;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    FETCH,
    WAIT,
    COMMIT
  } pass_state_t;

  pass_state_t         pass;
  logic                start;
  logic                bank_next;
  logic [5:0]          pass_state;
  logic [7:0]          pass_epoch;
  logic [3:0]          step;
  logic [2:0]          iterations;
  logic [2:0]          iteration;
  logic                read_last;
  logic                running;

  logic                read_valid_1;
  logic                read_valid_2;
  logic                read_odd_1;
  logic                read_odd_2;
  logic                pair_ready;
  logic                slot_pending;
  logic [SUBBANDS-1:0] sample_valid;
  logic                update_idle;
  logic                drained;
  logic                load;

  logic                lms_read_req;
  logic                lms_write_req;
  logic                lms_read_grant;
  logic                lms_write_grant;
  logic                lms_discard;
  logic                lms_word_ready;
  logic [255:0]        store_word;
  logic                store_valid;
  logic [255:0]        lms_word;

  logic [FIELDS-1:0]   stored;
  logic [FIELDS-1:0]   updated;

  // ------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------

  assign start     = pass == IDLE && dec_full[bank_next];
  assign read_last = dec_rd_addr == 8'd255 && iteration == iterations;
  assign drained   = !read_valid_1 && !read_valid_2 && !slot_pending && update_idle;
  assign load      = pass == WAIT && lms_word_ready;
  assign running   = pass == READ || pass == DRAIN;
  assign busy      = pass != IDLE;

  // No store request in a soft reset cycle, so an applied pass is always counted
  assign lms_read_req  = pass == FETCH && ident_rst_n;
  assign lms_write_req = pass == COMMIT && ident_rst_n;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      pass         <= IDLE;
      bank_next    <= 1'b0;
      pass_state   <= '0;
      pass_epoch   <= '0;
      step         <= '0;
      iterations   <= '0;
      iteration    <= '0;
      dec_rd_en    <= 1'b0;
      dec_rd_bank  <= 1'b0;
      dec_rd_addr  <= '0;
      dec_release  <= '0;
      pass_done    <= 1'b0;
      pass_discard <= 1'b0;
    end else begin
      dec_release  <= '0;
      pass_done    <= 1'b0;
      pass_discard <= 1'b0;

      case (pass)
        IDLE: begin
          if (start) begin
            pass        <= READ;
            pass_state  <= dec_state[6*bank_next +: 6];
            pass_epoch  <= dec_epoch[8*bank_next +: 8];
            step        <= cfg_step;
            iterations  <= cfg_iter;
            iteration   <= '0;
            dec_rd_en   <= 1'b1;
            dec_rd_bank <= bank_next;
            dec_rd_addr <= '0;
          end
        end

        READ: begin
          dec_rd_addr <= dec_rd_addr + 8'd1;
          if (dec_rd_addr == 8'd255) begin
            iteration <= iteration + 3'd1;
          end
          if (read_last) begin
            pass      <= DRAIN;
            dec_rd_en <= 1'b0;
          end
        end

        DRAIN: begin
          if (drained) begin
            pass                     <= FETCH;
            bank_next                <= ~bank_next;
            dec_release[dec_rd_bank] <= 1'b1;
          end
        end

        FETCH: begin
          if (lms_read_grant) begin
            pass <= WAIT;
          end
        end

        WAIT: begin
          if (lms_word_ready) begin
            pass <= COMMIT;
          end
        end

        COMMIT: begin
          if (lms_write_grant) begin
            pass      <= IDLE;
            pass_done <= 1'b1;
          end
          if (lms_discard) begin
            pass         <= IDLE;
            pass_discard <= 1'b1;
          end
        end

        default: begin
          pass <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Decimated reads, two words a sample
  // ------------------------------------------------------------------

  assign pair_ready = read_valid_2 && read_odd_2;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= dec_rd_en;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_odd_1 <= dec_rd_addr[0];
    read_odd_2 <= read_odd_1;
  end

  logic                   data_clk;
  logic                   sample_clk;
  logic [64*SUBBANDS-1:0] word_hold;
  logic [127:0]           sample_next;
  logic [127:0]           sample;

  dpd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_hold <= dec_rd_data;
  end

  dpd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (pair_ready || slot_pending),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  if (SUBBANDS == 1) begin : g_assemble_single
    assign slot_pending = 1'b0;

    always_ff @(posedge clk) begin
      if (!ident_rst_n) begin
        sample_valid <= '0;
      end else begin
        sample_valid <= pair_ready;
      end
    end

    assign sample_next = {dec_rd_data, word_hold};

    always_ff @(posedge sample_clk) begin
      sample <= sample_next;
    end
  end else begin : g_assemble_interleaved
    // Both subbands read together, and the second enters the loop one cycle later
    logic [127:0] sample_second;

    always_ff @(posedge clk) begin
      if (!ident_rst_n) begin
        slot_pending <= 1'b0;
        sample_valid <= '0;
      end else begin
        slot_pending <= pair_ready;
        sample_valid <= {slot_pending, pair_ready};
      end
    end

    always_ff @(posedge data_clk) begin
      sample_second <= {dec_rd_data[127:64], word_hold[127:64]};
    end

    assign sample_next = slot_pending ? sample_second : {dec_rd_data[63:0], word_hold[63:0]};

    always_ff @(posedge sample_clk) begin
      sample <= sample_next;
    end
  end

  // ------------------------------------------------------------------
  // Update pipeline
  // ------------------------------------------------------------------

  dpd_lms_update #(
    .SUBBANDS (SUBBANDS)
  ) u_update (
    .clk          (clk),
    .scan_en      (scan_en),
    .ident_rst_n  (ident_rst_n),
    .run          (running),
    .clear        (start),
    .load         (load),
    .step         (step),
    .sample_valid (sample_valid),
    .sample_next  (sample_next),
    .sample       (sample),
    .stored       (stored),
    .updated      (updated),
    .idle         (update_idle)
  );

  // ------------------------------------------------------------------
  // Store word
  // ------------------------------------------------------------------

  logic [15:0] unused_top;

  // A set whose valid bit is clear counts as zero
  assign stored     = store_valid ? store_word[FIELDS-1:0] : '0;
  assign unused_top = store_word[255:240];

  // The fields of a subband this size lacks are kept, and bits 255:240 are written as zero
  if (SUBBANDS == 1) begin : g_rest
    logic           rest_clk;
    logic [239:120] rest;

    dpd_clock_gate u_rest_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      rest <= store_valid ? store_word[239:120] : '0;
    end

    assign lms_word = {16'h0, rest, updated};
  end else begin : g_full
    assign lms_word = {16'h0, updated};
  end

  dpd_coef_store #(
    .SUBBANDS (SUBBANDS)
  ) u_store (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_core_n      (rst_core_n),
    .cfg_state       (cfg_state),
    .lms_read_req    (lms_read_req),
    .lms_write_req   (lms_write_req),
    .lms_state       (pass_state),
    .lms_epoch       (pass_epoch),
    .lms_word        (lms_word),
    .lms_read_grant  (lms_read_grant),
    .lms_write_grant (lms_write_grant),
    .lms_discard     (lms_discard),
    .lms_word_ready  (lms_word_ready),
    .store_word      (store_word),
    .store_valid     (store_valid),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .writes_ahead    (writes_ahead),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .act_load        (act_load),
    .act_coef        (act_coef),
    .coef_epoch      (coef_epoch)
  );

endmodule
