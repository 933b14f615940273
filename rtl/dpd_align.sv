// ------------------------------------------------------------------
// dpd_align.sv  Observation alignment delay in the register file
// ------------------------------------------------------------------

module dpd_align (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ident_rst_n,
  input  logic        advance,
  input  logic [15:0] x34_i,
  input  logic [15:0] x34_q,
  input  logic        obs_beat,
  input  logic [31:0] obs_data,
  input  logic [7:0]  cfg_align,
  output logic [15:0] xa_i,
  output logic [15:0] xa_q,
  output logic [15:0] ya_i,
  output logic [15:0] ya_q,
  output logic        aligned_valid
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic        pointer_clk;
  logic        beat_clk;
  logic        output_clk;

  logic [7:0]  write_index;
  logic [7:0]  read_index;
  logic [7:0]  align_offset;
  logic [7:0]  read_base;
  logic [7:0]  read_next;
  logic [63:0] write_mask;
  logic [63:0] read_word;

  logic        beat_d1;
  logic        read_odd_d1;
  logic [31:0] obs_data_d1;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  dpd_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (advance | ~ident_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!ident_rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 8'd1;
    end
  end

  // Even samples in the low half of a word
  assign write_mask = write_index[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // Paired sample index wp - 1 - D
  // The index is formed a cycle ahead from the next write index, so that the read address leaves a
  // register beside the register file and not an adder fed from the configuration registers.
  always_ff @(posedge clk) begin
    align_offset <= ~cfg_align;
  end

  // Both sums are formed from local registers, and the far advance enable only selects one.
  assign read_base = write_index + align_offset;
  assign read_next = read_base + 8'd1;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      read_index <= align_offset;
    end else if (advance) begin
      read_index <= read_next;
    end else begin
      read_index <= read_base;
    end
  end

  dpd_regfile_128x64 u_delay_ram (
    .clk   (clk),
    .re    (obs_beat),
    .raddr (read_index[7:1]),
    .rdata (read_word),
    .we    (advance),
    .waddr (write_index[7:1]),
    .wmask (write_mask),
    .wdata ({x34_q, x34_i, x34_q, x34_i})
  );

  // ------------------------------------------------------------------
  // Beat pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      beat_d1       <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      beat_d1       <= obs_beat;
      aligned_valid <= beat_d1;
    end
  end

  dpd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (obs_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    read_odd_d1 <= read_index[0];
    obs_data_d1 <= obs_data;
  end

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_d1),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xa_i <= read_odd_d1 ? read_word[47:32] : read_word[15:0];
    xa_q <= read_odd_d1 ? read_word[63:48] : read_word[31:16];
    ya_i <= obs_data_d1[15:0];
    ya_q <= obs_data_d1[31:16];
  end

endmodule
