// ------------------------------------------------------------------
// dpd_status_fifo.sv  Response FIFO with reserved readback slots
// ------------------------------------------------------------------

module dpd_status_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        run_next,

  input  logic        header_write,
  input  logic [31:0] header_word,
  input  logic        header_set,
  input  logic [31:0] register_word,
  input  logic        fill_write,
  input  logic [31:0] fill_word,
  input  logic        fill_last,
  output logic        room_register,
  output logic        room_set,

  output logic [31:0] m_sts_tdata,
  output logic        m_sts_tlast,
  output logic        m_sts_tvalid,
  input  logic        m_sts_tready
);

  localparam int DEPTH = 16;

  // Entry 0 is the head and drives the port directly. A header with
  // header_set reserves the 8 slots behind it, which fill_write later
  // fills in order. Otherwise register_word goes in the slot behind the
  // header. fill_write must not coincide with such a register response.
  //
  // Occupancy is kept as a thermometer mask (slot e used when used[e] is
  // set), so that the late pop only selects between precomputed slots.

  logic [DEPTH-1:0]       used;
  logic [DEPTH-1:0]       used_shifted;
  logic [DEPTH-1:0]       used_next;
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       valid_shifted;
  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH-1:0]       tail;
  logic [DEPTH-1:0]       tail_shifted;
  logic [DEPTH-1:0]       hole;
  logic [DEPTH-1:0]       hole_shifted;
  logic [DEPTH-1:0]       header_slot;
  logic [DEPTH-1:0]       register_slot;
  logic [DEPTH-1:0]       fill_slot;
  logic [DEPTH-1:0]       shift_slot;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0][32:0] entry;
  logic [DEPTH-1:0][32:0] entry_next;
  logic                   pop;
  logic                   sts_valid;

  // ------------------------------------------------------------------
  // Slot selection
  // ------------------------------------------------------------------

  // First free slot and first reserved slot, from registers only
  always_comb begin
    logic below_valid;
    below_valid = 1'b1;
    for (int slot = 0; slot < DEPTH; slot++) begin
      tail[slot]  = ~used[slot] & ((slot == 0) || used[(slot+DEPTH-1)%DEPTH]);
      hole[slot]  = below_valid & ~valid[slot];
      below_valid = below_valid & valid[slot];
    end
  end

  assign pop           = sts_valid & m_sts_tready;
  assign used_shifted  = pop ? {1'b0, used[DEPTH-1:1]} : used;
  assign valid_shifted = pop ? {1'b0, valid[DEPTH-1:1]} : valid;
  assign tail_shifted  = pop ? {1'b0, tail[DEPTH-1:1]} : tail;
  assign hole_shifted  = pop ? {1'b0, hole[DEPTH-1:1]} : hole;

  // A set response needs 9 free slots, a register response 2
  assign room_set      = ~used_shifted[7];
  assign room_register = ~used_shifted[DEPTH-2];

  assign header_slot   = header_write ? tail_shifted : '0;
  assign register_slot = (header_write & ~header_set) ? {tail_shifted[DEPTH-2:0], 1'b0} : '0;
  assign fill_slot     = fill_write ? hole_shifted : '0;
  assign shift_slot    = pop ? {1'b0, used[DEPTH-1:1]} : '0;

  always_comb begin
    used_next = used_shifted;
    if (header_write) begin
      used_next = header_set ? {used_shifted[DEPTH-10:0], 9'h1ff} : {used_shifted[DEPTH-3:0], 2'b11};
    end
  end

  assign valid_next = valid_shifted | header_slot | register_slot | fill_slot;
  assign entry_load = header_slot | register_slot | fill_slot | shift_slot;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (header_slot[slot]) begin
        entry_next[slot] = {1'b0, header_word};
      end else if (register_slot[slot]) begin
        entry_next[slot] = {1'b1, register_word};
      end else if (fill_slot[slot]) begin
        entry_next[slot] = {fill_last, fill_word};
      end else begin
        entry_next[slot] = entry[(slot + 1 < DEPTH) ? slot + 1 : slot];
      end
    end
  end

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  // While the ports are closed the head word stays offered until it is taken,
  // and no further word is offered.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      used      <= '0;
      valid     <= '0;
      sts_valid <= 1'b0;
    end else begin
      used      <= used_next;
      valid     <= valid_next;
      sts_valid <= run_next ? valid_next[0] : (sts_valid & ~m_sts_tready);
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [32:0] word;

    dpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_next[slot];
    end

    assign entry[slot] = word;
  end

  assign m_sts_tdata  = entry[0][31:0];
  assign m_sts_tlast  = sts_valid & entry[0][32];
  assign m_sts_tvalid = sts_valid;

endmodule
