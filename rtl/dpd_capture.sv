// ------------------------------------------------------------------
// dpd_capture.sv  Capture control, capture banks and error formation
// ------------------------------------------------------------------

module dpd_capture (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_core_n,
  input  logic         ident_rst_n,
  input  logic         run,
  input  logic         advance,
  input  logic         obs_beat,
  input  logic         cfg_beat,
  input  logic         act_load,
  input  logic         pass_active,
  input  logic         cfg_identify,
  input  logic         capture_request,
  input  logic         cfg_gain_track,
  input  logic [31:0]  cfg_gain,
  input  logic [7:0]   cfg_align,
  input  logic [5:0]   cfg_state,
  input  logic [7:0]   coef_epoch,
  input  logic [15:0]  xa_i,
  input  logic [15:0]  xa_q,
  input  logic [15:0]  ya_i,
  input  logic [15:0]  ya_q,
  input  logic         aligned_valid,
  output logic         basis_en,
  input  logic [11:0]  phi1_i,
  input  logic [11:0]  phi1_q,
  input  logic [11:0]  phi2_i,
  input  logic [11:0]  phi2_q,
  input  logic [11:0]  phi3_i,
  input  logic [11:0]  phi3_q,
  input  logic         cap_rd_en,
  input  logic         cap_rd_bank,
  input  logic [8:0]   cap_rd_addr,
  output logic [103:0] cap_rd_data,
  output logic [1:0]   bank_full,
  output logic [11:0]  bank_state,
  output logic [15:0]  bank_epoch,
  input  logic [1:0]   bank_release,
  output logic [31:0]  gain_used,
  output logic         capture_discard,
  output logic         capture_busy
);

  // Cycles from the window decision to the capture write: one to the aligned sample,
  // then the ten of the basis generator.
  localparam int WRITE_STAGE = 11;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic                   qualify;
  logic                   armed;
  logic                   window;
  logic [8:0]             count;
  logic                   settle_end;
  logic                   window_sample;
  logic                   window_first;
  logic                   window_last;
  logic                   pending;
  logic                   closing;
  logic                   pass_held;
  logic                   fill_bank;
  logic                   pipeline_active;
  logic                   estimate_busy;

  logic [WRITE_STAGE:1]   sample_pipe;
  logic [3:1]             first_pipe;
  logic [5:1]             last_pipe;

  logic                   operand_clk;
  logic [63:0]            error_operands;
  logic [63:0]            gain_operands;

  logic                   write_valid;
  logic                   write_bank;
  logic [8:0]             write_index;
  logic                   write_end;
  logic [3:0]             write_select;
  logic [3:0]             read_select;
  logic [15:0]            e_i;
  logic [15:0]            e_q;
  logic [127:0]           capture_word;
  logic [127:0]           ram_rdata [4];

  logic                   read_pending;
  logic [3:0]             read_ram;
  logic                   read_clk;
  logic [1:0]             latch_clk;
  logic [5:0]             state_held0;
  logic [5:0]             state_held1;
  logic [7:0]             epoch_held0;
  logic [7:0]             epoch_held1;

  // ------------------------------------------------------------------
  // Arm, settle and window
  // ------------------------------------------------------------------

  // A window arms only once the previous pass has stored or been discarded,
  // because that pass's coefficient load would void a capture taken during it.
  assign pass_held     = closing | (|bank_full) | pass_active;
  assign armed         = (cfg_identify | pending) & ~bank_full[fill_bank] & ~pass_held;
  assign settle_end    = (count == ({1'b0, cfg_align} + 9'd63));
  assign window_sample = armed & qualify & window;
  assign window_first  = (count == 9'd0);
  assign window_last   = &count;

  // The observation beat is registered first, so every decision is made one cycle
  // after its beat and one cycle ahead of the aligned sample.
  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      qualify   <= 1'b0;
      window    <= 1'b0;
      count     <= '0;
      pending   <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      qualify <= obs_beat & advance & ~cfg_beat & run & ~act_load;
      pending <= capture_request | (pending & ~(window_sample & window_last));
      if (!(armed & qualify)) begin
        window <= 1'b0;
        count  <= '0;
      end else if (!window) begin
        window <= settle_end;
        count  <= settle_end ? 9'd0 : count + 9'd1;
      end else begin
        window <= ~window_last;
        count  <= count + 9'd1;
      end
      if (window_sample & window_last) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // A window that loses its run, including to a soft reset, is counted once.
  always_ff @(posedge clk) begin
    capture_discard <= window & ~(ident_rst_n & armed & qualify);
  end

  // ------------------------------------------------------------------
  // Sample pipeline
  // ------------------------------------------------------------------

  // The basis and error stages keep stepping until the last window sample has reached
  // the write stage.
  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      sample_pipe     <= '0;
      first_pipe      <= '0;
      last_pipe       <= '0;
      pipeline_active <= 1'b0;
    end else begin
      sample_pipe     <= {sample_pipe[WRITE_STAGE-1:1], window_sample};
      first_pipe      <= {first_pipe[2:1], window_sample & window_first};
      last_pipe       <= {last_pipe[4:1], window_sample & window_last};
      pipeline_active <= armed | (|sample_pipe[WRITE_STAGE-2:1]);
    end
  end

  assign basis_en     = pipeline_active;
  assign capture_busy = pipeline_active | estimate_busy | pending | closing | (|bank_full);

  // ------------------------------------------------------------------
  // Error and loop gain
  // ------------------------------------------------------------------

  // The aligned pair is registered once for the error products and once for the
  // correlation, so that the products start from registers of their own and not
  // from the alignment unit
  dpd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (aligned_valid & pipeline_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    error_operands <= {ya_q, ya_i, xa_q, xa_i};
    gain_operands  <= {ya_q, ya_i, xa_q, xa_i};
  end

  dpd_capture_error u_error (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .shift_enable (pipeline_active),
    .gain         (gain_used),
    .xa_i         (error_operands[15:0]),
    .xa_q         (error_operands[31:16]),
    .ya_i         (error_operands[47:32]),
    .ya_q         (error_operands[63:48]),
    .e_i          (e_i),
    .e_q          (e_q)
  );

  dpd_gain_estimate u_gain (
    .clk            (clk),
    .scan_en        (scan_en),
    .ident_rst_n    (ident_rst_n),
    .sample         (sample_pipe[2]),
    .accumulate     (sample_pipe[3]),
    .clear          (first_pipe[3]),
    .finish         (last_pipe[5]),
    .cfg_gain_track (cfg_gain_track),
    .cfg_gain       (cfg_gain),
    .xa_i           (gain_operands[15:0]),
    .xa_q           (gain_operands[31:16]),
    .ya_i           (gain_operands[47:32]),
    .ya_q           (gain_operands[63:48]),
    .gain_used      (gain_used),
    .busy           (estimate_busy)
  );

  // ------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------

  assign write_valid = sample_pipe[WRITE_STAGE];
  assign write_end   = write_valid & (&write_index);

  // The write bank is taken at the first sample, because the fill bank moves on at the
  // last decision while that window's final writes are still in flight.
  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      write_index <= '0;
      write_bank  <= 1'b0;
      bank_full   <= '0;
      closing     <= 1'b0;
    end else begin
      write_index <= write_valid ? write_index + 9'd1 : 9'd0;
      closing     <= (window_sample & window_last) | (closing & ~write_end);
      if (window_sample & window_first) begin
        write_bank <= fill_bank;
      end
      bank_full <= (bank_full & ~bank_release) | ({write_bank, ~write_bank} & {2{write_end}});
    end
  end

  dpd_clock_gate u_latch_gate0 (
    .clk         (clk),
    .enable      (window_sample & window_first & ~fill_bank),
    .test_enable (scan_en),
    .gated_clk   (latch_clk[0])
  );

  dpd_clock_gate u_latch_gate1 (
    .clk         (clk),
    .enable      (window_sample & window_first & fill_bank),
    .test_enable (scan_en),
    .gated_clk   (latch_clk[1])
  );

  always_ff @(posedge latch_clk[0]) begin
    state_held0 <= cfg_state;
    epoch_held0 <= coef_epoch;
  end

  always_ff @(posedge latch_clk[1]) begin
    state_held1 <= cfg_state;
    epoch_held1 <= coef_epoch;
  end

  assign bank_state = {state_held1, state_held0};
  assign bank_epoch = {epoch_held1, epoch_held0};

  // ------------------------------------------------------------------
  // Capture banks
  // ------------------------------------------------------------------

  // Sample n of bank b is held in RAM 2b + n[8] at address n[7:0].
  assign capture_word = {24'h0, e_q, e_i, phi3_q, phi3_i, phi2_q, phi2_i, phi1_q, phi1_i};

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      write_select[ram] = write_valid & ({write_bank, write_index[8]} == 2'(ram));
      read_select[ram]  = cap_rd_en & ({cap_rd_bank, cap_rd_addr[8]} == 2'(ram));
    end
  end

  dpd_sram_256x128 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_select[0] | read_select[0]),
    .we      (write_select[0]),
    .addr    (write_select[0] ? write_index[7:0] : cap_rd_addr[7:0]),
    .wdata   (capture_word),
    .rdata   (ram_rdata[0])
  );

  dpd_sram_256x128 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_select[1] | read_select[1]),
    .we      (write_select[1]),
    .addr    (write_select[1] ? write_index[7:0] : cap_rd_addr[7:0]),
    .wdata   (capture_word),
    .rdata   (ram_rdata[1])
  );

  dpd_sram_256x128 u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_select[2] | read_select[2]),
    .we      (write_select[2]),
    .addr    (write_select[2] ? write_index[7:0] : cap_rd_addr[7:0]),
    .wdata   (capture_word),
    .rdata   (ram_rdata[2])
  );

  dpd_sram_256x128 u_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_select[3] | read_select[3]),
    .we      (write_select[3]),
    .addr    (write_select[3] ? write_index[7:0] : cap_rd_addr[7:0]),
    .wdata   (capture_word),
    .rdata   (ram_rdata[3])
  );

  // ------------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cap_rd_en;
    end
  end

  // The RAM is selected one-hot, so that each read data bit passes a single AND-OR
  always_ff @(posedge clk) begin
    read_ram <= read_select;
  end

  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cap_rd_data <= (ram_rdata[0][103:0] & {104{read_ram[0]}})
                 | (ram_rdata[1][103:0] & {104{read_ram[1]}})
                 | (ram_rdata[2][103:0] & {104{read_ram[2]}})
                 | (ram_rdata[3][103:0] & {104{read_ram[3]}});
  end

endmodule
