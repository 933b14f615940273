// ------------------------------------------------------------------
// passes_wrap_tb.sv  Applied-pass counter through its top bits
// ------------------------------------------------------------------

`timescale 1ns/1ps

module passes_wrap_tb;

  localparam real PERIOD     = 0.94118;
  localparam int  PASS_WAIT  = 2000;
  localparam int  READ_LIMIT = 200;
  localparam int  OPEN_LIMIT = 200;

  localparam logic [3:0] OP_WRITE_REG = 4'd1;
  localparam logic [3:0] OP_READ_REG  = 4'd2;
  localparam logic [3:0] OP_COMMAND   = 4'd5;
  localparam logic [7:0] REG_LMS      = 8'h06;
  localparam logic [7:0] REG_PASSES   = 8'h09;

  // ------------------------------------------------------------------
  // Clock, reset and ports
  // ------------------------------------------------------------------

  logic        clk_rf = 1'b0;
  logic        rst_n  = 1'b0;
  wire  [7:0]  scan_out;

  logic [31:0] s_tx_tdata   = '0;
  logic        s_tx_tvalid  = 1'b0;
  wire         s_tx_tready;
  wire  [31:0] m_dac_tdata;
  wire         m_dac_tvalid;
  logic [31:0] s_obs_tdata  = '0;
  logic        s_obs_tuser  = 1'b0;
  logic        s_obs_tlast  = 1'b0;
  logic        s_obs_tvalid = 1'b0;
  wire         s_obs_tready;
  wire  [31:0] m_sts_tdata;
  wire         m_sts_tlast;
  wire         m_sts_tvalid;

  always #(PERIOD / 2.0) clk_rf = ~clk_rf;

  // clk_bb and scan_clk stay low, since only the count matters here
  fordyce_dpd dut (
    .clk_rf       (clk_rf),
    .clk_bb       (1'b0),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .clk_sel      (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .s_tx_tdata   (s_tx_tdata),
    .s_tx_tvalid  (s_tx_tvalid),
    .s_tx_tready  (s_tx_tready),
    .m_dac_tdata  (m_dac_tdata),
    .m_dac_tvalid (m_dac_tvalid),
    .m_dac_tready (1'b1),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tuser  (s_obs_tuser),
    .s_obs_tlast  (s_obs_tlast),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .m_sts_tdata  (m_sts_tdata),
    .m_sts_tlast  (m_sts_tlast),
    .m_sts_tvalid (m_sts_tvalid),
    .m_sts_tready (1'b1)
  );

  // ------------------------------------------------------------------
  // Streams, driven on the falling edge
  // ------------------------------------------------------------------

  int          cycle;
  int          errors;
  bit          streaming;
  logic [31:0] noise = 32'h1234_5678;
  bit          tx_handshake;
  bit          obs_handshake;
  logic [32:0] cfg_queue [$];
  int          cfg_accepted;
  logic [31:0] response [$];
  logic [31:0] read_data;
  bit          read_done;

  function automatic logic [31:0] header(logic [3:0] opcode, logic [7:0] tag, logic [7:0] address);
    return {opcode, 4'h0, tag, 8'h00, address};
  endfunction

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  always @(negedge clk_rf) begin
    cycle++;

    // Transmit samples at full rate, a small random signal. A handshake is taken from the ready
    // seen here, which holds until the next rising edge.
    if (!s_tx_tvalid || tx_handshake) begin
      s_tx_tvalid = streaming;
      s_tx_tdata  = next_noise() & 32'h0FFF_0FFF;
    end
    tx_handshake = s_tx_tvalid && s_tx_tready === 1'b1;

    // Configuration words take precedence over observation beats
    if (!s_obs_tvalid || obs_handshake) begin
      s_obs_tvalid = streaming || cfg_queue.size() > 0;
      if (cfg_queue.size() > 0) begin
        {s_obs_tlast, s_obs_tdata} = cfg_queue.pop_front();
        s_obs_tuser = 1'b1;
      end else begin
        s_obs_tdata = next_noise() & 32'h0FFF_0FFF;
        s_obs_tuser = 1'b0;
        s_obs_tlast = 1'b0;
      end
    end
    obs_handshake = s_obs_tvalid && s_obs_tready === 1'b1;
    if (obs_handshake && s_obs_tuser) cfg_accepted++;

    // Responses, the status sink always ready
    if (m_sts_tvalid) begin
      response.push_back(m_sts_tdata);
      if (m_sts_tlast) begin
        if (response.size() != 2 || response[0][31:28] != OP_READ_REG || response[0][7:0] != REG_PASSES) begin
          $display("CHECK FAILED: unexpected response %p", response);
          errors++;
        end
        read_data = response[response.size() - 1];
        read_done = 1'b1;
        response.delete();
      end
    end
  end

  // ------------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------------

  task automatic send(logic [31:0] words [$]);
    int target;
    int waited;
    target = cfg_accepted + words.size();
    foreach (words[w]) cfg_queue.push_back({w == words.size() - 1, words[w]});
    waited = 0;
    while (cfg_accepted < target && waited < READ_LIMIT) begin
      @(negedge clk_rf);
      waited++;
    end
    if (cfg_accepted < target) begin
      $display("CHECK FAILED: configuration words not accepted within %0d cycles", READ_LIMIT);
      errors++;
    end
  endtask

  task automatic read_passes(output logic [31:0] data, output bit seen);
    int waited;
    read_done = 1'b0;
    send('{header(OP_READ_REG, 8'h5A, REG_PASSES)});
    waited = 0;
    while (!read_done && waited < READ_LIMIT) begin
      @(negedge clk_rf);
      waited++;
    end
    data = read_data;
    seen = read_done;
  endtask

  // ------------------------------------------------------------------
  // Run: one requested pass at a time, PASSES read after each
  // ------------------------------------------------------------------

  // With +bit=B the run goes 2^B + 1 passes, so PASSES[B] is set and then held across an increment.
  // The default of 14 needs 16,385 passes, about 33 million cycles.
  initial begin
    int          bit_index;
    int          passes;
    int          waited;
    int          started;
    int          done;
    bit          seen;
    logic [31:0] data;
    logic [31:0] expected;
    bit_index = 14;
    void'($value$plusargs("bit=%d", bit_index));
    passes    = (1 << bit_index) + 1;
    errors    = 0;
    streaming = 1'b0;

    repeat (12) @(negedge clk_rf);
    rst_n = 1'b1;
    waited = 0;
    while (s_obs_tready !== 1'b1 && waited < OPEN_LIMIT) begin
      @(negedge clk_rf);
      waited++;
    end
    if (s_obs_tready !== 1'b1) begin
      $display("CHECK FAILED: s_obs_tready did not rise within %0d cycles", OPEN_LIMIT);
      errors++;
    end
    streaming = 1'b1;

    // Step shift 0 and one iteration, the shortest pass
    send('{header(OP_WRITE_REG, 8'h01, REG_LMS), 32'h0});
    started = cycle;
    done    = 0;

    for (int pass = 1; pass <= passes && errors == 0; pass++) begin
      send('{header(OP_COMMAND, 8'h02, 8'h02)});
      repeat (PASS_WAIT) @(negedge clk_rf);
      read_passes(data, seen);
      expected = 32'(pass);
      if (!seen) begin
        $display("CHECK FAILED: no response to the PASSES read after pass %0d", pass);
        errors++;
      end else if (data !== expected) begin
        $display("CHECK FAILED: PASSES reads %08h after %0d requested passes, expected %08h", data, pass,
                 expected);
        errors++;
      end
      done = pass;
      if (pass % 1024 == 0) $display("%0d passes applied, cycle %0d", pass, cycle);
    end

    $display("%0d passes in %0d cycles", done, cycle - started);
    if (errors == 0) $display("PASSES WRAP PASS");
    else $display("PASSES WRAP FAIL");
    $finish;
  end

endmodule
