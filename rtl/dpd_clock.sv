// ------------------------------------------------------------------
// dpd_clock.sv  Core clock selection, switch sequencing and resets
// ------------------------------------------------------------------

module dpd_clock (
  input  logic clk_rf,
  input  logic clk_bb,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic clk_sel,
  input  logic drained,
  output logic clk,
  output logic rst_core_n,
  output logic rst_sync_n,
  output logic run,
  output logic run_next
);

  localparam int REOPEN_CYCLES = 16;

  typedef enum logic [1:0] {
    WAIT_GATE,
    REOPEN,
    RUNNING,
    DRAIN
  } switch_state_t;

  logic          clk_rf_muxed;
  logic          clk_bb_muxed;
  logic          enable_rf;
  logic          enable_bb;
  logic          gated_rf;
  logic          gated_bb;
  logic          core_ack;
  logic          core_reset_sync_n;
  logic          select_core;
  logic          rf_open;
  logic          bb_open;
  logic          running_select;
  logic          selected_open;
  logic [3:0]    reopen_count;
  switch_state_t state;

  // Test muxes
  dpd_clock_mux u_mux_rf (
    .clk_function (clk_rf),
    .clk_test     (scan_clk),
    .select_test  (test_mode),
    .clk_out      (clk_rf_muxed)
  );

  dpd_clock_mux u_mux_bb (
    .clk_function (clk_bb),
    .clk_test     (scan_clk),
    .select_test  (test_mode),
    .clk_out      (clk_bb_muxed)
  );

  // Source gates
  dpd_source_gate #(
    .SELECT_VALUE (1'b0)
  ) u_gate_rf (
    .clk_source   (clk_rf_muxed),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_sel      (clk_sel),
    .other_enable (enable_bb),
    .core_ack     (core_ack),
    .enable       (enable_rf),
    .gated_clk    (gated_rf)
  );

  dpd_source_gate #(
    .SELECT_VALUE (1'b1)
  ) u_gate_bb (
    .clk_source   (clk_bb_muxed),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_sel      (clk_sel),
    .other_enable (enable_rf),
    .core_ack     (core_ack),
    .enable       (enable_bb),
    .gated_clk    (gated_bb)
  );

  // Clock root
  dpd_clock_or u_root (
    .clk_a   (gated_rf),
    .clk_b   (gated_bb),
    .clk_out (clk)
  );

  // Core reset
  dpd_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : core_reset_sync_n;

  // The units take a registered copy as their synchronous reset, so that no path runs from rst_n
  // through the synchronizer's clear into their data pins. Only the port gates use rst_core_n.
  always_ff @(posedge clk) begin
    rst_sync_n <= rst_core_n;
  end

  // Core-side synchronizers
  dpd_sync u_select_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_sel),
    .q     (select_core)
  );

  dpd_sync u_rf_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_rf),
    .q     (rf_open)
  );

  dpd_sync u_bb_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_bb),
    .q     (bb_open)
  );

  assign selected_open = select_core ? bb_open : rf_open;

  // The output streams follow the ports in the same edge, so that no new word
  // is offered once the ports have closed.
  assign run_next = (state == RUNNING) ? (select_core == running_select) :
                    (state == REOPEN) && (select_core == running_select) && (reopen_count == 4'(REOPEN_CYCLES - 1));

  // Switch sequence
  // The ports close first, offered words are handed over, and only then is the old gate
  // allowed to close. The ports reopen a fixed number of cycles after the new source runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= WAIT_GATE;
      run            <= 1'b0;
      core_ack       <= 1'b0;
      running_select <= 1'b0;
      reopen_count   <= '0;
    end else begin
      case (state)
        WAIT_GATE: begin
          if (selected_open) begin
            state          <= REOPEN;
            core_ack       <= 1'b0;
            running_select <= select_core;
            reopen_count   <= '0;
          end
        end
        REOPEN: begin
          if (select_core != running_select) begin
            state <= DRAIN;
          end else if (reopen_count == 4'(REOPEN_CYCLES - 1)) begin
            state <= RUNNING;
            run   <= 1'b1;
          end else begin
            reopen_count <= reopen_count + 4'd1;
          end
        end
        RUNNING: begin
          if (select_core != running_select) begin
            state <= DRAIN;
            run   <= 1'b0;
          end
        end
        default: begin
          if (drained) begin
            state    <= WAIT_GATE;
            core_ack <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
