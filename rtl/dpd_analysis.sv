// ------------------------------------------------------------------
// dpd_analysis.sv  Analysis filter bank over a capture bank
// ------------------------------------------------------------------

module dpd_analysis #(
  parameter int SUBBANDS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   ident_rst_n,
  input  logic [24*SUBBANDS-1:0] cfg_nco_freq,
  input  logic [1:0]             bank_full,
  input  logic [11:0]            bank_state,
  input  logic [15:0]            bank_epoch,
  output logic [1:0]             bank_release,
  output logic                   cap_rd_en,
  output logic                   cap_rd_bank,
  output logic [8:0]             cap_rd_addr,
  input  logic [103:0]           cap_rd_data,
  output logic [1:0]             dec_full,
  output logic [11:0]            dec_state,
  output logic [15:0]            dec_epoch,
  input  logic [1:0]             dec_release,
  input  logic                   dec_rd_en,
  input  logic                   dec_rd_bank,
  input  logic [7:0]             dec_rd_addr,
  output logic [64*SUBBANDS-1:0] dec_rd_data,
  output logic                   busy
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic       start;
  logic       take_bank;
  logic       cap_next;
  logic       dec_bank;
  logic       data_clk;

  logic [5:0] active_state;
  logic [7:0] active_epoch;

  // Slot of the sample read this cycle: pass 0, pass 1, then the tail
  logic [9:0] slot;
  logic [1:0] slot_pass;
  logic       slot_wrap;
  logic [9:0] slot_next;
  logic [1:0] slot_pass_next;
  logic       emit;

  // Read valids and tags {pass, last sample}, stage 1 is the cycle after the read
  logic [3:1] valid;
  logic [1:0] tag [1:3];

  // Output of a decimated word, one bit a stage from the read to the write
  logic [13:1] emit_delay;
  logic [7:0]  write_count;
  logic        release_now;
  logic        finish_now;

  // ------------------------------------------------------------------
  // Bank hand-over
  // ------------------------------------------------------------------

  // The older capture is taken first when both banks are full
  assign take_bank = bank_full[cap_next] ? cap_next : ~cap_next;
  assign start     = !busy && bank_full != 2'b00 && !dec_full[dec_bank];

  assign release_now = valid[2] && tag[2] == 2'b11;
  assign finish_now  = emit_delay[13] && write_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      busy         <= 1'b0;
      cap_next     <= 1'b0;
      dec_bank     <= 1'b0;
      active_state <= '0;
      active_epoch <= '0;
      bank_release <= '0;
      dec_full     <= '0;
      dec_state    <= '0;
      dec_epoch    <= '0;
    end else begin
      bank_release <= '0;
      dec_full     <= dec_full & ~dec_release;

      if (start) begin
        busy         <= 1'b1;
        cap_next     <= ~take_bank;
        active_state <= bank_state[6*take_bank +: 6];
        active_epoch <= bank_epoch[8*take_bank +: 8];
      end

      if (release_now) begin
        bank_release[cap_rd_bank] <= 1'b1;
      end

      if (finish_now) begin
        busy                       <= 1'b0;
        dec_bank                   <= ~dec_bank;
        dec_full[dec_bank]         <= 1'b1;

        // Bank fields by name: a slice at a variable offset came back from the
        // mutant netlist with a negative base, which the simulator reads as zero.
        if (dec_bank) begin
          dec_state[11:6] <= active_state;
          dec_epoch[15:8] <= active_epoch;
        end else begin
          dec_state[5:0]  <= active_state;
          dec_epoch[7:0]  <= active_epoch;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Read slots
  // ------------------------------------------------------------------

  // A run starts at slot 1003, so 21 zero slots come before sample 0. Each
  // pass then has 512 reads and 24 zero slots, which flush the filter and
  // give the next pass its zero history. A pass of 536 slots keeps the
  // rotation in step with the output phase, so the rotation is the low bits
  // of the slot, offset by two.
  assign slot_wrap      = slot == 10'd535;
  assign slot_next      = slot_wrap ? 10'd0 : slot + 10'd1;
  assign slot_pass_next = slot_pass + 2'(slot_wrap);
  assign cap_rd_addr    = slot[8:0];

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      cap_rd_en   <= 1'b0;
      cap_rd_bank <= 1'b0;
      slot        <= '0;
      slot_pass   <= '0;
    end else if (start) begin
      cap_rd_en   <= 1'b0;
      cap_rd_bank <= take_bank;
      slot        <= 10'd1003;
      slot_pass   <= '0;
    end else if (busy) begin
      cap_rd_en   <= !slot_next[9] && !slot_pass_next[1];
      slot        <= slot_next;
      slot_pass   <= slot_pass_next;
    end
  end

  // Output k of a pass is due once sample 4k + 21 has been read
  assign emit = !slot_pass[1] && slot[1:0] == 2'd1 && slot[9:2] >= 8'd5 && slot[9:2] <= 8'd132;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      valid       <= '0;
      emit_delay  <= '0;
      write_count <= '0;
    end else begin
      valid      <= {valid[2:1], cap_rd_en};
      emit_delay <= {emit_delay[12:1], busy && emit};
      if (start) begin
        write_count <= '0;
      end else if (emit_delay[13]) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------

  dpd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  logic [103:0] cap_word;
  logic [1:0]   rotation;
  logic [11:0]  a_i;
  logic [11:0]  a_q;
  logic [15:0]  b_i;
  logic [15:0]  b_q;

  always_ff @(posedge data_clk) begin
    tag[1] <= {slot_pass[0], slot == 10'd511};
    tag[2] <= tag[1];
    tag[3] <= tag[2];
  end

  // The capture word is registered as it arrives, because it comes from the far side of
  // the core. The lanes therefore run one cycle behind the slots, with the rotation of
  // the slot before. Sample 4k + 21 of a pass, which completes output k, falls on a slot of
  // 1 modulo 4, so the offset of two gives it the rotation that starts the word on rail a_i.
  always_ff @(posedge data_clk) begin
    cap_word <= cap_rd_data;
    rotation <= slot[1:0] + 2'd2;
  end

  // Pass 0 streams phi1 and phi2, pass 1 streams phi3 and the error, and a slot without a read streams zeros
  always_ff @(posedge data_clk) begin
    if (!valid[3]) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
    end else if (tag[3][1]) begin
      a_i <= cap_word[59:48];
      a_q <= cap_word[71:60];
      b_i <= cap_word[87:72];
      b_q <= cap_word[103:88];
    end else begin
      a_i <= cap_word[11:0];
      a_q <= cap_word[23:12];
      b_i <= {cap_word[35:24], 4'h0};
      b_q <= {cap_word[47:36], 4'h0};
    end
  end

  // ------------------------------------------------------------------
  // Subband lanes and decimated RAMs
  // ------------------------------------------------------------------

  logic [7:0] wr_addr;

  // Word k of pass p goes to address 2k + p
  assign wr_addr = {write_count[6:0], write_count[7]};

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_lane
    logic [63:0] dec_word;

    dpd_analysis_lane u_lane (
      .clk        (data_clk),
      .start      (start),
      .frequency  (cfg_nco_freq[24*s +: 24]),
      .phase_step (valid[3]),
      .phase_last (tag[3][0]),
      .a_i        (a_i),
      .a_q        (a_q),
      .b_i        (b_i),
      .b_q        (b_q),
      .rotation   (rotation),
      .dec_word   (dec_word)
    );

    dpd_analysis_ram u_ram (
      .clk         (clk),
      .scan_en     (scan_en),
      .ident_rst_n (ident_rst_n),
      .wr_en       (emit_delay[13]),
      .wr_bank     (dec_bank),
      .wr_addr     (wr_addr),
      .wr_data     (dec_word),
      .rd_en       (dec_rd_en),
      .rd_bank     (dec_rd_bank),
      .rd_addr     (dec_rd_addr),
      .rd_data     (dec_rd_data[64*s +: 64])
    );
  end

endmodule
