// ------------------------------------------------------------------
// dpd_dac_out.sv  Advance control and converter output buffer
// ------------------------------------------------------------------

module dpd_dac_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        run,
  input  logic        run_next,
  input  logic        in_valid_next,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic        advance,
  output logic [31:0] m_dac_tdata,
  output logic        m_dac_tvalid,
  input  logic        m_dac_tready
);

  // Advances that bring the first accepted sample to stage 35
  localparam int PRIME_ADVANCES = 35;

  logic       primed;
  logic [5:0] advance_count;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic       head_offered;
  logic       tail_valid;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;
  logic [31:0] head;
  logic [31:0] tail;

  // ------------------------------------------------------------------
  // Output buffer control
  // ------------------------------------------------------------------

  // The advance looks only at free space, never at m_dac_tready, so a sink
  // that waits for TVALID before raising TREADY still receives data.
  assign push       = advance & primed;
  assign pop        = head_offered & m_dac_tready;
  assign count      = {1'b0, head_valid} + {1'b0, tail_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // While the ports are closed the word offered when they closed stays offered
  // until it is taken, and the step still in flight fills the buffer without
  // an offer.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      advance      <= 1'b0;
      head_valid   <= 1'b0;
      head_offered <= 1'b0;
      tail_valid   <= 1'b0;
    end else begin
      advance      <= run & in_valid_next & (count_next < 2'd2);
      head_valid   <= (count_next != 2'd0);
      head_offered <= run_next ? (count_next != 2'd0) : (head_offered & ~m_dac_tready);
      tail_valid   <= (count_next == 2'd2);
    end
  end

  // ------------------------------------------------------------------
  // Priming
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      advance_count <= '0;
      primed        <= 1'b0;
    end else if (advance && !primed) begin
      advance_count <= advance_count + 6'd1;
      primed        <= (advance_count == 6'(PRIME_ADVANCES - 1));
    end
  end

  // ------------------------------------------------------------------
  // Output buffer data
  // ------------------------------------------------------------------

  // A push only happens with at most one word held, so the head takes the
  // tail word exactly when the tail is occupied and the head is popped.
  assign head_load = (push & ~head_valid) | (push & pop & ~tail_valid) | (pop & tail_valid);
  assign tail_load = push & head_valid & ~pop;

  dpd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dpd_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : {y_q, y_i};
  end

  always_ff @(posedge tail_clk) begin
    tail <= {y_q, y_i};
  end

  assign m_dac_tdata  = head;
  assign m_dac_tvalid = head_offered;

endmodule
