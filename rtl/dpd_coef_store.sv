// ------------------------------------------------------------------
// dpd_coef_store.sv  Coefficient set store, port arbiter and loads
// ------------------------------------------------------------------

module dpd_coef_store #(
  parameter int SUBBANDS = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_core_n,
  input  logic [5:0]             cfg_state,
  input  logic                   lms_read_req,
  input  logic                   lms_write_req,
  input  logic [5:0]             lms_state,
  input  logic [7:0]             lms_epoch,
  input  logic [255:0]           lms_word,
  output logic                   lms_read_grant,
  output logic                   lms_write_grant,
  output logic                   lms_discard,
  output logic                   lms_word_ready,
  output logic [255:0]           store_word,
  output logic                   store_valid,
  input  logic                   coef_req,
  input  logic                   coef_we,
  input  logic [5:0]             coef_addr,
  input  logic [255:0]           coef_wdata,
  input  logic [1:0]             writes_ahead,
  output logic                   coef_ack,
  output logic [255:0]           coef_rdata,
  output logic                   act_load,
  output logic [96*SUBBANDS-1:0] act_coef,
  output logic [7:0]             coef_epoch
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic [5:0]   loaded_state;
  logic [63:0]  valid_bits;

  logic         state_request;
  logic         state_wait;
  logic         lms_access;
  logic         load_pending;
  logic         commit_ok;
  logic         cfg_pending;
  logic         grant_state;
  logic         grant_cfg;
  logic         grant_write;
  logic         grant_load;

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  // Access pipeline: stage 1 is the cycle after the grant, stage 2 holds the word
  logic         access_1;
  logic         write_1;
  logic         from_lms_1;
  logic         load_1;
  logic         cfg_1;
  logic         lms_read_1;
  logic         valid_1;
  logic         load_2;
  logic         cfg_2;

  logic         word_clk;
  logic         coef_clk;

  // ------------------------------------------------------------------
  // Arbitration: state load, then LMS, then configuration
  // ------------------------------------------------------------------

  assign state_request = cfg_state != loaded_state;

  // A state load waits for the set writes of the packets before its STATE
  // write, and those go ahead of the LMS meanwhile. A write granted one or
  // two cycles ago has already landed, so only the last one in flight
  // releases the load before its acknowledge.
  assign state_wait = writes_ahead == 2'd2 ||
                      (writes_ahead == 2'd1 && !(cfg_pending && coef_we));

  // A load granted in the last two cycles moves the epoch before the LMS could see it
  assign load_pending = load_1 || load_2;
  assign commit_ok    = lms_epoch == coef_epoch && !load_pending;
  assign cfg_pending  = cfg_1 || cfg_2;

  assign lms_access      = lms_read_req || lms_write_req;
  assign grant_state     = state_request && !state_wait;
  assign lms_read_grant  = !state_request && lms_read_req;
  assign lms_write_grant = !state_request && lms_write_req && commit_ok;
  assign lms_discard     = !state_request && lms_write_req && !commit_ok;
  assign grant_cfg       = (state_request ? state_wait : !lms_access) && coef_req && !cfg_pending;

  assign grant_write = lms_write_grant || (grant_cfg && coef_we);
  assign grant_load  = grant_state || lms_write_grant || (grant_cfg && coef_we && coef_addr == loaded_state);

  assign ram_ce    = grant_state || lms_read_grant || lms_write_grant || grant_cfg;
  assign ram_we    = grant_write;
  assign ram_wdata = (lms_write_req && !state_request) ? lms_word : coef_wdata;

  always_comb begin
    if (grant_state) begin
      ram_addr = cfg_state;
    end else if (lms_access && !state_request) begin
      ram_addr = lms_state;
    end else begin
      ram_addr = coef_addr;
    end
  end

  dpd_sram_64x256 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // ------------------------------------------------------------------
  // State and valid bits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      loaded_state <= '0;
      valid_bits   <= '0;
    end else begin
      if (grant_state) begin
        loaded_state <= cfg_state;
      end
      if (grant_write) begin
        valid_bits[ram_addr] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Access pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      access_1       <= 1'b0;
      load_1         <= 1'b0;
      cfg_1          <= 1'b0;
      lms_read_1     <= 1'b0;
      load_2         <= 1'b0;
      cfg_2          <= 1'b0;
      lms_word_ready <= 1'b0;
    end else begin
      access_1       <= ram_ce;
      load_1         <= grant_load;
      cfg_1          <= grant_cfg;
      lms_read_1     <= lms_read_grant;
      load_2         <= load_1;
      cfg_2          <= cfg_1;
      lms_word_ready <= lms_read_1;
    end
  end

  always_ff @(posedge clk) begin
    write_1    <= grant_write;
    from_lms_1 <= lms_write_grant;
    valid_1    <= grant_write || valid_bits[ram_addr];
  end

  dpd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (access_1),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // A written word is taken from its source, which holds it until the acknowledge
  always_ff @(posedge word_clk) begin
    if (write_1) begin
      store_word <= from_lms_1 ? lms_word : coef_wdata;
    end else begin
      store_word <= ram_rdata;
    end
    store_valid <= valid_1;
  end

  assign coef_ack   = cfg_2;
  assign coef_rdata = store_word;

  // ------------------------------------------------------------------
  // Actuator coefficients
  // ------------------------------------------------------------------

  // Rounding leaves the 16-bit range only from a top half of 0x7fff, so it is written
  // as an increment of the top 16 bits that holds there, with no compare behind the sum
  function automatic logic [15:0] round16(input logic signed [19:0] value);
    if (value[19:4] == 16'h7fff) begin
      return 16'h7fff;
    end
    return value[19:4] + 16'(value[3]);
  endfunction

  dpd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (load_2 || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // A set whose valid bit is clear loads as zero
  for (genvar f = 0; f < 6*SUBBANDS; f++) begin : g_coef
    always_ff @(posedge coef_clk) begin
      if (!rst_core_n) begin
        act_coef[16*f +: 16] <= '0;
      end else begin
        act_coef[16*f +: 16] <= store_valid ? round16(store_word[20*f +: 20]) : 16'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      act_load   <= 1'b0;
      coef_epoch <= '0;
    end else begin
      act_load   <= load_2;
      coef_epoch <= coef_epoch + 8'(load_2);
    end
  end

endmodule
