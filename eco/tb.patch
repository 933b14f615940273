--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -31,7 +31,8 @@
   localparam logic [7:0] REG_PASSES   = 8'h09;
   localparam logic [7:0] REG_GAIN_EST = 8'h0A;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0101;
+  // Metal revision 1 in bits 7:4, one subband
+  localparam logic [31:0] ID_VALUE = 32'h4450_0111;
 
   // Actuator coefficients, 16 bits for term k and rail r at [16*(2k+r) +: 16]
   typedef logic [95:0] coef16_t;
--- a/tb/fordyce_dpd_tb.sv
+++ b/tb/fordyce_dpd_tb.sv
@@ -195,9 +195,21 @@
   localparam int STYLE_TONES = 0;
   localparam int STYLE_NOISE = 1;
   localparam int STYLE_WIDE  = 2;
+  localparam int STYLE_SPIKE = 3;
 
   int signal_style;
 
+  // Lone samples of the clamp run by sample number in the epoch, zero elsewhere
+  int          spike_sample [$];
+  logic [31:0] spike_word   [$];
+
+  function automatic logic [31:0] spike_input(int sample);
+    foreach (spike_sample[s]) begin
+      if (spike_sample[s] == sample) return spike_word[s];
+    end
+    return 32'h0;
+  endfunction
+
   // Wide-carrier case of the reference model, periodic in 64 samples
   localparam string WIDE_CASE   = "tests/cases/eco/ident_wide";
   localparam int    WIDE_PERIOD = 64;
@@ -340,6 +352,13 @@
   int          log_dac      [MAX_TICKS];
   bit          log_dac_hs   [MAX_TICKS];
   bit          log_ready    [MAX_TICKS];
+  bit          log_tx_ready [MAX_TICKS];
+  bit          log_run      [MAX_TICKS];
+  bit          log_clear    [MAX_TICKS];
+
+  // Cycle of each request header by its tag
+  bit          cfg_at_header;
+  int          header_tick  [256];
 
   // Pending parameter changes, resolved in order
   int          ev_kind      [MAX_EVENTS];
@@ -442,14 +461,12 @@
     end
   endfunction
 
-  function automatic logic [31:0] output_of(int m, bit corr, logic [23:0] phase, int vi [23], int vq [23]);
+  // Correction of one output
+  function automatic void correction(logic [23:0] phase, int vi [23], int vq [23], output int zi, output int zq);
     longint acc_i;
     longint acc_q;
     int     li;
     int     lq;
-    int     zi;
-    int     zq;
-    if (!corr || m < FIRST_CORRECTED) return x_in[m];
     acc_i = 0;
     acc_q = 0;
     for (int k = 0; k < 23; k++) begin
@@ -459,6 +476,13 @@
     li = int'(sat(round_shift(acc_i, 15), 16));
     lq = int'(sat(round_shift(acc_q, 15), 16));
     mix_up(li, lq, phase, zi, zq);
+  endfunction
+
+  function automatic logic [31:0] output_of(int m, bit corr, logic [23:0] phase, int vi [23], int vq [23]);
+    int zi;
+    int zq;
+    if (!corr || m < FIRST_CORRECTED) return x_in[m];
+    correction(phase, vi, vq, zi, zq);
     return pack_iq(sat(longint'(rail_i(x_in[m])) + zi, 16), sat(longint'(rail_q(x_in[m])) + zq, 16));
   endfunction
 
@@ -472,6 +496,31 @@
     return output_of(m, corr_of[m], phase_of[m], vi, vq);
   endfunction
 
+  localparam logic [3:0] CLAMP_I_HIGH = 4'b0001;
+  localparam logic [3:0] CLAMP_I_LOW  = 4'b0010;
+  localparam logic [3:0] CLAMP_Q_HIGH = 4'b0100;
+  localparam logic [3:0] CLAMP_Q_LOW  = 4'b1000;
+
+  // Clamped rails of sample m
+  function automatic logic [3:0] clamps_of(int m);
+    int     vi [23];
+    int     vq [23];
+    int     zi;
+    int     zq;
+    longint sum_i;
+    longint sum_q;
+    if (!corr_of[m] || m < FIRST_CORRECTED) return 4'b0000;
+    compute_upto(m + 11);
+    for (int k = 0; k < 23; k++) begin
+      vi[k] = (m + 11 - k >= 0) ? down_i[m + 11 - k] : 0;
+      vq[k] = (m + 11 - k >= 0) ? down_q[m + 11 - k] : 0;
+    end
+    correction(phase_of[m], vi, vq, zi, zq);
+    sum_i = longint'(rail_i(x_in[m])) + zi;
+    sum_q = longint'(rail_q(x_in[m])) + zq;
+    return {sum_q < -32768, sum_q > 32767, sum_i < -32768, sum_i > 32767};
+  endfunction
+
   // ------------------------------------------------------------------
   // Trial of one pending change at switch sample k, over outputs first..last
   // ------------------------------------------------------------------
@@ -774,6 +823,7 @@
     reg_align         = 32'h0;
     reg_nco0          = 32'h0;
     reg_lms           = 32'h74;
+    cfg_at_header     = 1'b1;
     for (int s = 0; s < 64; s++) store_valid[s] = 1'b0;
     expect_tag.delete();
     expect_op.delete();
@@ -820,6 +870,7 @@
     bit          sts_hs;
     bit          tx_hs;
     bit          obs_hs;
+    bit          clear_hs;
     int          index;
     logic [32:0] word;
 
@@ -912,7 +963,7 @@
     if (!(s_tx_tvalid && !tx_handshake)) begin
       if (tx_enable && !chance(tx_gap_percent)) begin
         s_tx_tvalid = 1'b1;
-        s_tx_tdata  = stimulus(tx_number);
+        s_tx_tdata  = (signal_style == STYLE_SPIKE) ? spike_input(n_in) : stimulus(tx_number);
         tx_number++;
       end else begin
         s_tx_tvalid = 1'b0;
@@ -941,7 +992,15 @@
     end
     obs_hs        = s_obs_tvalid && s_obs_tready === 1'b1;
     obs_handshake = obs_hs;
-    if (obs_hs && s_obs_tuser) cfg_accepted++;
+    clear_hs      = 1'b0;
+    if (obs_hs && s_obs_tuser) begin
+      cfg_accepted++;
+      if (cfg_at_header) begin
+        header_tick[s_obs_tdata[23:16]] = epoch_tick;
+        clear_hs = s_obs_tdata[31:28] == OP_COMMAND && s_obs_tdata[2];
+      end
+      cfg_at_header = s_obs_tlast;
+    end
 
     // Flow control model: next state from this cycle's handshakes
     flow_update(tx_hs, dac_hs, s_obs_tready === 1'b1);
@@ -954,6 +1013,9 @@
       log_dac[epoch_tick]      = n_out;
       log_dac_hs[epoch_tick]   = dac_hs;
       log_ready[epoch_tick]    = dac_policy == READY_ALWAYS;
+      log_tx_ready[epoch_tick] = s_tx_tready === 1'b1;
+      log_run[epoch_tick]      = s_obs_tready === 1'b1;
+      log_clear[epoch_tick]    = clear_hs;
     end
 
     reset_seen = 1'b0;
@@ -2349,6 +2411,472 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: output clamp flag
+  // ------------------------------------------------------------------
+
+  // Cubic weight of the clamp run, 0.5 in code / 2^13. At this weight a lone sample can land
+  // exactly on each rail, and one code further out is clamped.
+  localparam int SPIKE_WEIGHT = 4103;
+  localparam int STATUS_CLIPPED = 11;
+
+  int          edge_high;
+  int          edge_low;
+  int          last_spike;
+  int          reads_judged;
+
+  // Single-word packets sent one a cycle, with the bit 11 that each read must return (-1 for a command)
+  logic [31:0] plan_words    [$];
+  int          plan_expected [$];
+
+  function automatic set_t spike_set();
+    set_t set;
+    set        = '0;
+    set[19:0]  = 20'(SPIKE_WEIGHT * 16);
+    return set;
+  endfunction
+
+  // Final sum of a lone sample on I
+  function automatic longint spike_sum(int amplitude);
+    int phi [6];
+    int ci;
+    int cq;
+    int fi;
+    int fq;
+    int ui;
+    int uq;
+    int vi;
+    int vq;
+    int lane_i [23];
+    int lane_q [23];
+    int zi;
+    int zq;
+    basis_terms(amplitude, 0, ci, cq, fi, fq);
+    phi[0] = ci;
+    phi[1] = cq;
+    phi[2] = fi;
+    phi[3] = fq;
+    phi[4] = 0;
+    phi[5] = 0;
+    weight(set_to_coef(spike_set()), phi, ui, uq);
+    mix_down(ui, uq, 24'h0, vi, vq);
+    for (int k = 0; k < 23; k++) begin
+      lane_i[k] = (k == 11) ? vi : 0;
+      lane_q[k] = (k == 11) ? vq : 0;
+    end
+    correction(24'h0, lane_i, lane_q, zi, zq);
+    return longint'(amplitude) + zi;
+  endfunction
+
+  // Amplitudes that reach each rail exactly
+  function automatic void find_edges();
+    edge_high = 0;
+    edge_low  = 0;
+    for (int amplitude = 16384; amplitude < 32767 && edge_high == 0; amplitude++) begin
+      if (spike_sum(amplitude) == 32767 && spike_sum(amplitude + 1) == 32768) edge_high = amplitude;
+    end
+    for (int amplitude = -16384; amplitude > -32768 && edge_low == 0; amplitude--) begin
+      if (spike_sum(amplitude) == -32768 && spike_sum(amplitude - 1) == -32769) edge_low = amplitude;
+    end
+    if (edge_high == 0 || edge_low == 0) fail("no amplitude puts a lone sample exactly on both rails");
+    $display("lone samples of %0d and %0d sum to 32767 and -32768", edge_high, edge_low);
+  endfunction
+
+  // Lone sample on a rail, or one code past it
+  function automatic logic [31:0] rail_word(logic [3:0] rail, bit past);
+    case (rail)
+      CLAMP_I_HIGH: return pack_iq(edge_high + int'(past), 0);
+      CLAMP_I_LOW:  return pack_iq(edge_low - int'(past), 0);
+      CLAMP_Q_HIGH: return pack_iq(0, edge_high + int'(past));
+      default:      return pack_iq(0, edge_low - int'(past));
+    endcase
+  endfunction
+
+  function automatic bit on_rail(logic [3:0] rail, logic [31:0] word);
+    case (rail)
+      CLAMP_I_HIGH: return rail_i(word) == 32767;
+      CLAMP_I_LOW:  return rail_i(word) == -32768;
+      CLAMP_Q_HIGH: return rail_q(word) == 32767;
+      default:      return rail_q(word) == -32768;
+    endcase
+  endfunction
+
+  function automatic string rail_name(logic [3:0] rail);
+    case (rail)
+      CLAMP_I_HIGH: return "I high";
+      CLAMP_I_LOW:  return "I low";
+      CLAMP_Q_HIGH: return "Q high";
+      default:      return "Q low";
+    endcase
+  endfunction
+
+  // Each lone sample stands 24 samples from the last, so that the low-pass never sees two, and
+  // is planned ahead of the bench's offer
+  task automatic plan_spike(logic [31:0] word, output int sample);
+    sample = n_in + 24;
+    if (sample < last_spike + 24) sample = last_spike + 24;
+    if (sample < FIRST_CORRECTED + 12) sample = FIRST_CORRECTED + 12;
+    spike_sample.push_back(sample);
+    spike_word.push_back(word);
+    last_spike = sample;
+  endtask
+
+  task automatic wait_sample(int sample);
+    int waited;
+    waited = 0;
+    while (n_in <= sample && waited < 4000) begin
+      wait_raw(1);
+      waited++;
+    end
+    if (n_in <= sample) fail($sformatf("sample %0d not accepted within 4000 cycles", sample));
+  endtask
+
+  // Step cycle S(k) from the logs, -1 until it has come
+  function automatic int step_cycle(int sample);
+    if (sample + PIPE_STAGES - 1 >= n_in) return -1;
+    for (int t = in_tick[sample + PIPE_STAGES - 1] + 1; t <= epoch_tick && t < MAX_TICKS; t++) begin
+      if (log_tx_ready[t]) return t;
+    end
+    return -1;
+  endfunction
+
+  // S(k) one cycle ahead, from the flow model
+  task automatic next_step(int sample, output int cycle);
+    int waited;
+    waited = 0;
+    while (n_in < sample + PIPE_STAGES && waited < 4000) begin
+      wait_raw(1);
+      waited++;
+    end
+    if (step_cycle(sample) >= 0) fail($sformatf("the step of sample %0d passed before it was planned", sample));
+    while (!(s_obs_tready === 1'b1 && (!flow_in_valid || flow_advance)) && waited < 4000) begin
+      wait_raw(1);
+      waited++;
+    end
+    if (waited >= 4000) fail($sformatf("no step of sample %0d within 4000 cycles", sample));
+    cycle = epoch_tick + 1;
+  endtask
+
+  // Expected bit 11 of a STATUS read handshaked in cycle h
+  function automatic bit clipped_model(int h);
+    int cleared;
+    int step;
+    cleared = 0;
+    for (int t = 1; t < h && t < MAX_TICKS; t++) begin
+      if (log_clear[t]) cleared = t;
+    end
+    for (int k = FIRST_CORRECTED; k + PIPE_STAGES - 1 < n_in; k++) begin
+      step = step_cycle(k);
+      if (step >= cleared && step < h && clamps_of(k) != 4'b0000) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void judge_clipped(string name, logic [7:0] tag, int expected);
+    logic [31:0] status;
+    bit          model;
+    status = response_data[tag][0];
+    model  = clipped_model(header_tick[tag]);
+    reads_judged++;
+    if (status[STATUS_CLIPPED] !== model) begin
+      fail($sformatf("%s: STATUS read in cycle %0d is %08h, the flag's rule gives bit 11 = %b", name,
+                     header_tick[tag], status, model));
+    end else if (expected >= 0 && status[STATUS_CLIPPED] !== expected[0]) begin
+      fail($sformatf("%s: STATUS read in cycle %0d is %08h, bit 11 = %0d expected", name, header_tick[tag],
+                     status, expected));
+    end
+  endfunction
+
+  task automatic check_clipped(string name, int expected);
+    logic [7:0] tag;
+    tag = next_tag();
+    expect_response(OP_READ_REG, tag, REG_STATUS);
+    send_words('{header(OP_READ_REG, tag, REG_STATUS)});
+    wait_response(tag);
+    judge_clipped(name, tag, expected);
+  endtask
+
+  task automatic plan_read(int expected);
+    logic [7:0] tag;
+    tag = next_tag();
+    expect_response(OP_READ_REG, tag, REG_STATUS);
+    plan_words.push_back(header(OP_READ_REG, tag, REG_STATUS));
+    plan_expected.push_back(expected);
+  endtask
+
+  function automatic void plan_command(logic [7:0] bits);
+    plan_words.push_back(header(OP_COMMAND, next_tag(), bits));
+    plan_expected.push_back(-1);
+  endfunction
+
+  // Planned words from the given cycle on, then each read judged
+  task automatic send_plan(int cycle, string name);
+    int waited;
+    int target;
+    if (cycle <= epoch_tick) fail($sformatf("%s: cycle %0d has passed", name, cycle));
+    if (cfg_queue.size() != 0) fail($sformatf("%s: configuration words still queued", name));
+    while (epoch_tick < cycle - 1) wait_raw(1);
+    foreach (plan_words[w]) cfg_queue.push_back({1'b1, plan_words[w]});
+    cfg_pushed += plan_words.size();
+    target = cfg_pushed;
+    waited = 0;
+    while (cfg_accepted < target && waited < 200) begin
+      wait_raw(1);
+      waited++;
+    end
+    foreach (plan_words[w]) begin
+      if (!log_cfg[cycle + w] || log_obs_data[cycle + w] !== plan_words[w]) begin
+        fail($sformatf("%s: word %08h not handshaked in cycle %0d", name, plan_words[w], cycle + w));
+      end
+      if (plan_expected[w] >= 0) begin
+        wait_response(plan_words[w][23:16]);
+        judge_clipped($sformatf("%s, word %0d", name, w), plan_words[w][23:16], plan_expected[w]);
+      end
+    end
+    plan_words.delete();
+    plan_expected.delete();
+  endtask
+
+  // Clamped samples from the given one on
+  function automatic void expect_clamp(string name, int from, int sample, logic [3:0] rails);
+    for (int k = from; k + PIPE_STAGES - 1 < n_in; k++) begin
+      if (k != sample && clamps_of(k) != 4'b0000) fail($sformatf("%s: sample %0d is clamped", name, k));
+    end
+    if (sample >= 0 && clamps_of(sample) !== rails) begin
+      fail($sformatf("%s: sample %0d is clamped on rails %b, %b planned", name, sample, clamps_of(sample), rails));
+    end
+  endfunction
+
+  // Trials, each a lone sample with reads around its step
+  localparam int TRIAL_FIRST = 0;
+  localparam int TRIAL_RAILS = 1;
+  localparam int TRIAL_OFF   = 9;
+  localparam int TRIAL_CLEAR = 10;
+  localparam int TRIAL_SOFT  = 13;
+  localparam int TRIAL_BUSY  = 16;
+  localparam int TRIAL_HELD  = 22;
+  localparam int TRIAL_RESET = 23;
+  localparam int TRIALS      = 24;
+
+  function automatic logic [3:0] trial_rail(int trial);
+    if (trial >= TRIAL_RAILS && trial < TRIAL_OFF) return 4'b0001 << ((trial - TRIAL_RAILS) / 2);
+    if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) return 4'b0001 << ((trial - TRIAL_BUSY) % 4);
+    case (trial)
+      TRIAL_FIRST, TRIAL_SOFT + 2: return CLAMP_Q_HIGH;
+      TRIAL_SOFT, TRIAL_HELD:      return CLAMP_Q_LOW;
+      TRIAL_SOFT + 1:              return CLAMP_I_LOW;
+      default:                     return CLAMP_I_HIGH;
+    endcase
+  endfunction
+
+  // Exactly on the rail, or one code past it
+  function automatic bit trial_past(int trial);
+    return !(trial >= TRIAL_RAILS && trial < TRIAL_OFF && (trial - TRIAL_RAILS) % 2 == 0);
+  endfunction
+
+  function automatic string trial_name(int trial);
+    if (trial >= TRIAL_RAILS && trial < TRIAL_OFF) begin
+      return $sformatf("%s, %s the rail", rail_name(trial_rail(trial)), trial_past(trial) ? "one code past" : "on");
+    end
+    if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) return $sformatf("back-pressure, trial %0d", trial - TRIAL_BUSY);
+    case (trial)
+      TRIAL_FIRST:     return "samples 0 to 64 after reset";
+      TRIAL_OFF:       return "correction off";
+      TRIAL_CLEAR:     return "clear in S(k) - 1";
+      TRIAL_CLEAR + 1: return "clear in S(k)";
+      TRIAL_CLEAR + 2: return "clear in S(k) + 1";
+      TRIAL_SOFT:      return "soft reset after a clamp";
+      TRIAL_SOFT + 1:  return "soft reset in S(k)";
+      TRIAL_SOFT + 2:  return "clamp after a soft reset";
+      TRIAL_HELD:      return "end of a burst";
+      default:         return "clamp after rst_n";
+    endcase
+  endfunction
+
+  // Words of a trial from cycle S(k) + start on
+  task automatic plan_trial(int trial, output int start);
+    int offset;
+    start = 4;
+    if (trial == TRIAL_FIRST || trial >= TRIAL_BUSY && trial <= TRIAL_HELD) begin
+      start = 0;
+      plan_read(0);
+      plan_read(1);
+    end else if (trial < TRIAL_OFF) begin
+      plan_read(int'(trial_past(trial)));
+    end else if (trial == TRIAL_OFF) begin
+      plan_read(0);
+    end else if (trial < TRIAL_SOFT) begin
+      offset = trial - TRIAL_CLEAR - 1;
+      start  = offset;
+      plan_command(8'h04);
+      for (int r = 0; r < 3; r++) plan_read(offset < 1 ? int'(offset + r >= 0) : 0);
+    end else if (trial == TRIAL_SOFT) begin
+      plan_read(1);
+      plan_command(8'h01);
+      plan_read(1);
+    end else if (trial == TRIAL_SOFT + 1) begin
+      start = 0;
+      plan_command(8'h01);
+      plan_read(1);
+      plan_read(1);
+    end else begin
+      plan_read(1);
+    end
+  endtask
+
+  task automatic run_clipped();
+    int          sample;
+    int          first;
+    int          start;
+    int          step;
+    int          opened;
+    int          delayed;
+    string       name;
+    bit          setup;
+    logic [7:0]  tag;
+    logic [31:0] status;
+    logic [7:0]  setup_address [4];
+    logic [31:0] setup_value   [4];
+    setup_address = '{REG_ALIGN, REG_GAIN, REG_STATE, REG_CONTROL};
+    setup_value   = '{32'(obs_delay), INVERSE_GAIN, 32'd1, 32'd1};
+    find_edges();
+    signal_style = STYLE_SPIKE;
+    last_spike   = -100;
+    reads_judged = 0;
+    delayed      = 0;
+    start_run(SOURCE_RF, 1'b0, 1'b0);
+    stop_other_source();
+    check_reg(REG_ID, ID_VALUE);
+
+    for (int trial = 0; trial < TRIALS; trial++) begin
+      name = trial_name(trial);
+
+      // rst_n in mid-traffic, read in the first open cycle
+      if (trial == TRIAL_RESET) begin
+        check_clipped("before rst_n", 1);
+        dac_policy        = READY_RANDOM;
+        dac_ready_percent = 60;
+        tx_gap_percent    = 10;
+        obs_enable        = 1'b0;
+        wait_raw(4);
+        tag = next_tag();
+        assert_reset(0.2);
+        spike_sample.delete();
+        spike_word.delete();
+        last_spike = -100;
+        expect_response(OP_READ_REG, tag, REG_STATUS);
+        cfg_queue.push_back({1'b1, header(OP_READ_REG, tag, REG_STATUS)});
+        cfg_pushed++;
+        wait_raw(30);
+        release_reset(0.25);
+        wait_run(200);
+        wait_response(tag);
+        opened = header_tick[tag];
+        if (opened < 2 || !log_run[opened] || log_run[opened - 1]) begin
+          fail($sformatf("STATUS read after rst_n handshaked in cycle %0d, not the first open one", opened));
+        end
+        status = response_data[tag][0];
+        if ((status & 32'h0000_0F07) !== 32'h0) fail($sformatf("STATUS read first after rst_n is %08h", status));
+        judge_clipped("first read after rst_n", tag, 0);
+        obs_enable     = 1'b1;
+        dac_policy     = READY_ALWAYS;
+        tx_gap_percent = 0;
+      end
+
+      // Clamping weight before the first sample after each reset, and the correction
+      setup = trial == TRIAL_FIRST || trial == TRIAL_RESET;
+      if (setup) write_set(6'd1, spike_set());
+      setup_value[3] = 32'(trial != TRIAL_OFF);
+      for (int w = 0; w < 4; w++) begin
+        if (setup || (w == 3 && (trial == TRIAL_OFF || trial == TRIAL_OFF + 1))) begin
+          write_reg(setup_address[w], setup_value[w]);
+        end
+      end
+
+      // Converter and input of the trial
+      if (trial == TRIAL_BUSY) begin
+        dac_policy        = READY_RANDOM;
+        dac_ready_percent = 40;
+        dac_max_stall     = 12;
+        tx_gap_percent    = 20;
+      end
+      if (trial == TRIAL_BUSY + 4) dac_policy = READY_WAIT;
+      if (trial == TRIAL_HELD) begin
+        dac_policy     = READY_ALWAYS;
+        tx_gap_percent = 0;
+      end
+      settle_checker(4000);
+
+      // Clear, then the lone sample. Samples 15 to 63 hold clamping words as well, which leave
+      // uncorrected.
+      if (trial == TRIAL_FIRST) begin
+        for (int r = 0; r < 5; r++) begin
+          spike_sample.push_back(15 + 12 * r);
+          spike_word.push_back(rail_word(4'b0001 << (r % 4), 1'b1));
+        end
+      end else begin
+        command(trial == TRIAL_SOFT + 2 ? 8'h05 : 8'h04);
+      end
+      check_clipped($sformatf("%s, before the lone sample", name), 0);
+      first = n_in;
+      if (trial == TRIAL_FIRST) begin
+        spike_sample.push_back(FIRST_CORRECTED);
+        spike_word.push_back(rail_word(CLAMP_Q_HIGH, 1'b1));
+        last_spike = FIRST_CORRECTED;
+        sample     = FIRST_CORRECTED;
+        wait_raw(20);
+        tx_enable = 1'b1;
+      end else begin
+        plan_spike(rail_word(trial_rail(trial), trial_past(trial)), sample);
+      end
+      if (trial == TRIAL_HELD) begin
+        while (n_in < sample + PIPE_STAGES) wait_raw(1);
+        tx_enable = 1'b0;
+      end
+
+      // S(k) from continuous input a full pipeline ahead, else from the flow model
+      if (trial == TRIAL_FIRST || trial >= TRIAL_CLEAR && trial < TRIAL_SOFT) begin
+        wait_sample(sample);
+        step = in_tick[sample] + PIPE_STAGES;
+      end else begin
+        next_step(sample, step);
+      end
+      plan_trial(trial, start);
+      send_plan(step + start, name);
+
+      // Checks after the reads
+      if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) begin
+        for (int waited = 0; n_out <= sample && waited < 2000; waited++) wait_raw(1);
+        if (out_tick[sample] < step + 2) fail($sformatf("%s: sample %0d left in cycle %0d, before S(k) + 2", name,
+                                                         sample, out_tick[sample]));
+        if (out_tick[sample - 1] > step + 1) delayed++;
+      end
+      if (trial == TRIAL_HELD) begin
+        wait_raw(40);
+        check_clipped("end of a burst, 40 cycles on", 1);
+        if (n_out > sample) fail($sformatf("sample %0d left although the input stopped", sample));
+        tx_enable = 1'b1;
+        wait_raw(100);
+      end
+      if (step_cycle(sample) != step) begin
+        fail($sformatf("%s: sample %0d stepped in cycle %0d, not %0d", name, sample, step_cycle(sample), step));
+      end
+      expect_clamp(name, first, trial_past(trial) && trial != TRIAL_OFF ? sample : -1, trial_rail(trial));
+      if (!trial_past(trial) && !on_rail(trial_rail(trial), y_out[sample])) begin
+        fail($sformatf("%s: output %08h of sample %0d is not on the rail", name, y_out[sample], sample));
+      end
+      if (trial == TRIAL_FIRST && (out_tick[sample - 1] != step + 1 || out_tick[sample] != step + 2)) begin
+        fail($sformatf("samples 63 and 64 left in cycles %0d and %0d, S(64) + 1 and + 2 expected",
+                       out_tick[sample - 1], out_tick[sample]));
+      end
+    end
+
+    $display("[%0t] back-pressure: sample k - 1 left after S(k) + 1 in %0d of 6 trials", $time, delayed);
+    if (delayed == 0) fail("back-pressure never held sample k - 1 past S(k) + 1");
+    wait_raw(100);
+    $display("[%0t] %0d STATUS reads judged against the flag's rule", $time, reads_judged);
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection and verdict
   // ------------------------------------------------------------------
 
@@ -2400,6 +2928,7 @@
       "clock_switch": run_clock_switch();
       "state_slots":  run_state_slots();
       "wide":         run_wide();
+      "clipped":      run_clipped();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
