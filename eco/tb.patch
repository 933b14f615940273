--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -182,6 +182,20 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // Analysis filter, the low-pass applied twice
+  // ------------------------------------------------------------------
+
+  localparam int ANALYSIS_TAPS  = 43;
+  localparam int ANALYSIS_DELAY = 21;
+  localparam int ANALYSIS_SHIFT = 16;
+
+  function automatic int analysis_tap(int t);
+    int half [22] = '{2, 4, 6, 6, -1, -20, -56, -108, -168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304,
+                      5369, 6254, 6840, 7044};
+    return (t < 22) ? half[t] : half[42 - t];
+  endfunction
+
+  // ------------------------------------------------------------------
   // Identification: capture, analysis and LMS of one pass
   // ------------------------------------------------------------------
 
@@ -225,7 +239,7 @@
     return 1'b1;
   endfunction
 
-  // Analysis filter bank of one lane: mix into the subband, low-pass and keep every fourth output.
+  // Analysis filter bank of one lane: mix into the subband, filter and keep every fourth output.
   // The filter history is empty at the start of a read and the stream is zero after its end.
   function automatic void decimate(int ai [CAPTURE_LEN], int aq [CAPTURE_LEN], logic [23:0] freq,
                                    output int di [DECIM_LEN], output int dq [DECIM_LEN]);
@@ -243,15 +257,15 @@
     for (int k = 0; k < DECIM_LEN; k++) begin
       sum_i = 0;
       sum_q = 0;
-      for (int t = 0; t < 23; t++) begin
-        n = 4 * k + 11 - t;
+      for (int t = 0; t < ANALYSIS_TAPS; t++) begin
+        n = 4 * k + ANALYSIS_DELAY - t;
         if (n >= 0 && n < CAPTURE_LEN) begin
-          sum_i += longint'(lowpass_tap(t)) * mi[n];
-          sum_q += longint'(lowpass_tap(t)) * mq[n];
+          sum_i += longint'(analysis_tap(t)) * mi[n];
+          sum_q += longint'(analysis_tap(t)) * mq[n];
         end
       end
-      di[k] = int'(sat(round_shift(sum_i, 15), 16));
-      dq[k] = int'(sat(round_shift(sum_q, 15), 16));
+      di[k] = int'(sat(round_shift(sum_i, ANALYSIS_SHIFT), 16));
+      dq[k] = int'(sat(round_shift(sum_q, ANALYSIS_SHIFT), 16));
     end
   endfunction
 
--- a/tb/fordyce_dpd_tb.sv
+++ b/tb/fordyce_dpd_tb.sv
@@ -33,8 +33,10 @@
 
   // Pass of the workload's settings, from its first captured sample until the new set acts on the
   // output. The pass runs on fixed counts, so one cycle more or less is a fault in its sequencing,
-  // even well inside the 6,000-cycle limit.
-  localparam int IDENTIFY_CYCLES = 3672;
+  // even well inside the 6,000-cycle limit. The 43-tap analysis filter adds 33 cycles to the
+  // 23-tap filter's 3,672: 10 zero slots ahead of sample 0, 12 at the end of the first read,
+  // 10 up to the last output of the second read and one pipeline stage.
+  localparam int IDENTIFY_CYCLES = 3705;
 
   // Model amplifier: compression of 1/8 of the cubic term, gain 0.8 at 30 degrees
   localparam int          AMP_GAIN_I     = 11351;
@@ -190,17 +192,35 @@
   // Transmit stimulus
   // ------------------------------------------------------------------
 
-  // Two tones with noise, and a full-scale sample now and then to reach the clamps
+  localparam int STYLE_TONES = 0;
+  localparam int STYLE_NOISE = 1;
+  localparam int STYLE_WIDE  = 2;
+
   int signal_style;
 
+  // Wide-carrier case of the reference model, periodic in 64 samples
+  localparam string WIDE_CASE   = "tests/cases/eco/ident_wide";
+  localparam int    WIDE_PERIOD = 64;
+
+  logic [31:0]  wide_input     [WIDE_PERIOD];
+  logic [31:0]  wide_dac       [WIDE_PERIOD];
+  logic [31:0]  wide_obs       [WIDE_PERIOD];
+  logic [255:0] wide_config    [7];
+  logic [255:0] wide_expected  [WIDE_PERIOD];
+  logic [103:0] wide_capture   [CAPTURE_LEN];
+  logic [63:0]  wide_decimated [2 * DECIM_LEN];
+  logic [23:0]  wide_increment [6];
+
+  // Two tones with noise, and a full-scale sample now and then to reach the clamps
   function automatic logic [31:0] stimulus(int number);
     logic [31:0] noise;
     real         angle_1;
     real         angle_2;
     real         value_i;
     real         value_q;
+    if (signal_style == STYLE_WIDE) return wide_input[number % WIDE_PERIOD];
     noise = hash32(32'(number) ^ (32'(seed) << 20));
-    if (signal_style == 1 || noise[31:27] == 5'd0) return hash32(noise);
+    if (signal_style == STYLE_NOISE || noise[31:27] == 5'd0) return hash32(noise);
     angle_1 = 2.0 * 3.14159265358979 * 0.031 * real'(number);
     angle_2 = 2.0 * 3.14159265358979 * 0.047 * real'(number) + 0.7;
     value_i = 9800.0 * $cos(angle_1) + 8200.0 * $cos(angle_2) + real'(int'(noise[9:0]) - 512);
@@ -364,6 +384,33 @@
   bit          response_done [256];
 
   // ------------------------------------------------------------------
+  // Observation stream
+  // ------------------------------------------------------------------
+
+  bit obs_rails = 1'b0;
+
+  // Both rails at full scale, turning by a quarter turn a sample, with the sign inverted every
+  // 256 samples and in one sample of 47
+  function automatic logic [31:0] rails_observation(int index);
+    logic [1:0] sign;
+    case (index % 4)
+      0:       sign = 2'b00;
+      1:       sign = 2'b01;
+      2:       sign = 2'b11;
+      default: sign = 2'b10;
+    endcase
+    if (((index / 256) % 2 == 1) != (index % 47 == 0)) sign = ~sign;
+    return {sign[1] ? 16'h8000 : 16'h7FFF, sign[0] ? 16'h8000 : 16'h7FFF};
+  endfunction
+
+  // The wide-carrier run takes the model's observation of its periodic output
+  function automatic logic [31:0] observation(int index);
+    if (obs_rails) return rails_observation(index);
+    if (signal_style == STYLE_WIDE) return wide_obs[index % WIDE_PERIOD];
+    return amplifier(y_out[index]);
+  endfunction
+
+  // ------------------------------------------------------------------
   // Main path reference
   // ------------------------------------------------------------------
 
@@ -889,7 +936,7 @@
         s_obs_tvalid = 1'b1;
         s_obs_tuser  = 1'b0;
         s_obs_tlast  = 1'b0;
-        s_obs_tdata  = (index >= 0 && index < n_out) ? amplifier(y_out[index]) : 32'h0;
+        s_obs_tdata  = (index >= 0 && index < n_out) ? observation(index) : 32'h0;
       end
     end
     obs_hs        = s_obs_tvalid && s_obs_tready === 1'b1;
@@ -976,6 +1023,12 @@
     end
   endfunction
 
+  // Capture, decimated words and increments of the latest predicted pass, laid out as in the
+  // capture and decimated RAMs
+  logic [103:0] pass_capture [CAPTURE_LEN];
+  logic [63:0]  pass_words   [2 * DECIM_LEN];
+  longint       pass_delta   [6];
+
   // Predicted set of the pass whose window starts at tick t0 (capture_terms done)
   function automatic set_t predict_pass(int t0, set_t base, logic [23:0] freq, int align, int step,
                                         int iterations);
@@ -1005,11 +1058,16 @@
       capture_xq[n] = rail_q(x);
       capture_yi[n] = rail_i(log_obs_data[t0 + n]);
       capture_yq[n] = rail_q(log_obs_data[t0 + n]);
+      pass_capture[n] = {16'(a_q[3][n]), 16'(a_i[3][n]), 12'(tick_cq[t0 + n - 1]), 12'(tick_ci[t0 + n - 1]),
+                         12'(tick_fq[t0 + n]), 12'(tick_fi[t0 + n]), 12'(tick_cq[t0 + n]), 12'(tick_ci[t0 + n])};
     end
     for (int lane = 0; lane < 4; lane++) begin
       lane_i = a_i[lane];
       lane_q = a_q[lane];
       decimate(lane_i, lane_q, freq, d_i, d_q);
+      for (int k = 0; k < DECIM_LEN; k++) begin
+        pass_words[2 * k + lane / 2][32 * (lane % 2) +: 32] = {16'(d_q[k]), 16'(d_i[k])};
+      end
       if (lane < 3) begin
         term_i[lane] = d_i;
         term_q[lane] = d_q;
@@ -1019,6 +1077,7 @@
       end
     end
     lms_increment(term_i, term_q, err_i, err_q, step, iterations, delta);
+    pass_delta = delta;
     return apply_increment(base, delta);
   endfunction
 
@@ -1527,6 +1586,194 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: wide carrier against the reference model
+  // ------------------------------------------------------------------
+
+  logic [255:0] vector_buffer [CAPTURE_LEN + 1];
+
+  // $readmemh reports neither a missing file nor a short one, so each file is read over two
+  // opposite fillers. A line that the file holds reads the same both times.
+  task automatic read_vectors(string name, int count, output logic [255:0] values [$]);
+    logic [255:0] zero_filled [CAPTURE_LEN + 1];
+    string        path;
+    path = {WIDE_CASE, "_", name, ".hex"};
+    values.delete();
+    for (int n = 0; n <= CAPTURE_LEN; n++) vector_buffer[n] = '0;
+    $readmemh(path, vector_buffer);
+    zero_filled = vector_buffer;
+    for (int n = 0; n <= CAPTURE_LEN; n++) vector_buffer[n] = '1;
+    $readmemh(path, vector_buffer);
+    for (int n = 0; n < count; n++) begin
+      if (vector_buffer[n] !== zero_filled[n]) begin
+        fail($sformatf("%s is missing or holds %0d values, %0d expected", path, n, count));
+        return;
+      end
+      values.push_back(vector_buffer[n]);
+    end
+    if (vector_buffer[count] === zero_filled[count]) fail($sformatf("%s holds more than %0d values", path, count));
+  endtask
+
+  task automatic load_wide_case();
+    logic [255:0] values [$];
+    read_vectors("input", WIDE_PERIOD, values);
+    foreach (values[n]) wide_input[n] = values[n][31:0];
+    read_vectors("dac", WIDE_PERIOD, values);
+    foreach (values[n]) wide_dac[n] = values[n][31:0];
+    read_vectors("obs", WIDE_PERIOD, values);
+    foreach (values[n]) wide_obs[n] = values[n][31:0];
+    read_vectors("config", 7, values);
+    foreach (values[n]) wide_config[n] = values[n];
+    read_vectors("expected", WIDE_PERIOD, values);
+    foreach (values[n]) wide_expected[n] = values[n];
+    read_vectors("capture", CAPTURE_LEN, values);
+    foreach (values[n]) wide_capture[n] = values[n][103:0];
+    read_vectors("decimated", 2 * DECIM_LEN, values);
+    foreach (values[n]) wide_decimated[n] = values[n][63:0];
+    read_vectors("increment", 6, values);
+    foreach (values[n]) wide_increment[n] = values[n][23:0];
+  endtask
+
+  // The model's pass of a window that starts on a period, against the bench's own pass of the
+  // window that the design took
+  task automatic compare_wide_pass(int start);
+    int          sample;
+    int          misses;
+    logic [31:0] estimate;
+    sample = log_dac[start] - int'(reg_align[7:0]);
+    if (sample % WIDE_PERIOD != 0) begin
+      fail($sformatf("wide pass: the window starts at sample %0d, off the period by %0d", sample,
+                     sample % WIDE_PERIOD));
+      return;
+    end
+    misses = 0;
+    for (int n = 0; n < CAPTURE_LEN; n++) begin
+      if (pass_capture[n] !== wide_capture[n]) begin
+        misses++;
+        if (misses <= 4) fail($sformatf("wide pass: capture word %0d is %h, the model's %h", n, pass_capture[n],
+                                        wide_capture[n]));
+      end
+    end
+    for (int n = 0; n < 2 * DECIM_LEN; n++) begin
+      if (pass_words[n] !== wide_decimated[n]) begin
+        misses++;
+        if (misses <= 8) fail($sformatf("wide pass: decimated word %0d is %h, the model's %h", n, pass_words[n],
+                                        wide_decimated[n]));
+      end
+    end
+    for (int index = 0; index < 6; index++) begin
+      if (24'(pass_delta[index]) !== wide_increment[index]) begin
+        misses++;
+        fail($sformatf("wide pass: increment %0d is %h, the model's %h", index, 24'(pass_delta[index]),
+                       wide_increment[index]));
+      end
+    end
+    if (!gain_estimate(capture_xi, capture_xq, capture_yi, capture_yq, estimate) ||
+        estimate !== wide_config[5][31:0]) begin
+      misses++;
+      fail($sformatf("wide pass: loop gain estimate %08h, the model's %08h", estimate, wide_config[5][31:0]));
+    end
+    if (store_word[reg_state[5:0]] !== wide_expected[0]) begin
+      misses++;
+      fail($sformatf("wide pass: stored set %h, the model's %h", store_word[reg_state[5:0]], wide_expected[0]));
+    end
+    if (misses == 0) begin
+      $display("[%0t] wide pass: 512 capture words, 256 decimated words, 6 increments and the set match the model",
+               $time);
+    end
+  endtask
+
+  task automatic run_wide();
+    bit          seen;
+    int          first;
+    int          gap;
+    int          target;
+    int          high;
+    int          low;
+    logic [31:0] control;
+    logic [31:0] status;
+    load_wide_case();
+    signal_style = STYLE_WIDE;
+    start_run(SOURCE_RF, 1'b0, 1'b0);
+    stop_other_source();
+
+    // The case's settings before the first sample, so that sample n mixes at phase n*F
+    control = wide_config[4][31:0] & 32'h5;
+    write_reg(REG_NCO0, wide_config[1][31:0]);
+    write_reg(REG_ALIGN, 32'(obs_delay));
+    write_reg(REG_GAIN, wide_config[3][31:0]);
+    write_reg(REG_LMS, wide_config[2][31:0]);
+    if (wide_config[6][0]) write_set(6'd1, wide_config[0]);
+    write_reg(REG_STATE, 32'd1);
+    write_reg(REG_CONTROL, control);
+    wait_raw(60);
+    tx_enable = 1'b1;
+    drain(4 * WIDE_PERIOD);
+
+    // Gaps ten periods apart. At full rate a window after a gap at tick g starts on sample
+    // g + 65 + n_out - epoch_tick, so a gap at epoch_tick - n_out - 1 modulo 64 starts every
+    // window on a period, as the model's words are of such a window.
+    obs_gap_period = 10 * WIDE_PERIOD;
+    target         = epoch_tick - n_out - 1;
+    gap            = epoch_tick + 20;
+    gap           += ((target - gap) % WIDE_PERIOD + WIDE_PERIOD) % WIDE_PERIOD;
+    obs_gap_phase  = gap % obs_gap_period;
+    first          = epoch_tick;
+    apply_watch    = 1'b1;
+    write_reg(REG_CONTROL, control | 32'h2);
+    wait_apply(6000, seen);
+    if (!seen) fail("wide pass: no pass changed the output within 6000 cycles of identification");
+    else begin
+      check_pass(wide_config[6][0] ? wide_config[0] : '0, wide_config[3][31:0], first, resolved_tick, "wide pass");
+      if (found_window >= 0) compare_wide_pass(found_window);
+    end
+    wait_ticks(200);
+    write_reg(REG_CONTROL, control);
+    apply_watch = 1'b0;
+    if (control[2]) check_reg(REG_GAIN_EST, wide_config[5][31:0]);
+
+    // The design's output against the model's, from the model's steady state up to the first
+    // output that the new set reaches through the low-pass
+    for (int m = 4 * WIDE_PERIOD; m < last_apply_sample - 11; m++) begin
+      if (y_out[m] !== wide_dac[m % WIDE_PERIOD]) begin
+        fail($sformatf("wide run: output sample %0d is %08h, the model's %08h", m, y_out[m],
+                       wide_dac[m % WIDE_PERIOD]));
+        break;
+      end
+    end
+    drain(100);
+
+    // The captures taken while the first pass ran are analysed and discarded in turn, so the
+    // next request waits until the capture banks and the pass are idle
+    status = 32'h1;
+    for (int poll = 0; poll < 40 && status[2:0] != 3'b000; poll++) begin
+      wait_ticks(200);
+      read_reg(REG_STATUS, status);
+    end
+    if (status[2:0] != 3'b000) fail($sformatf("wide run: identification still busy, STATUS %08h", status));
+
+    // An error at the rails on the subband's frequency drives the analysis filter into both
+    // clamps, where an inverted sample meets a negative tap. The inverse gain of 2 clamps the
+    // error whatever the input.
+    obs_rails      = 1'b1;
+    obs_gap_period = 0;
+    write_reg(REG_GAIN, 32'h0000_7FFF);
+    write_reg(REG_CONTROL, 32'h1);
+    drain(100);
+    requested_pass("wide run, error at the rails", 32'h0000_7FFF);
+    high = 0;
+    low  = 0;
+    for (int k = 0; k < DECIM_LEN; k++) begin
+      for (int rail = 2; rail < 4; rail++) begin
+        if (pass_words[2 * k + 1][16 * rail +: 16] == 16'h7FFF) high++;
+        if (pass_words[2 * k + 1][16 * rail +: 16] == 16'h8000) low++;
+      end
+    end
+    $display("[%0t] wide run: %0d decimated errors at 7fff and %0d at 8000", $time, high, low);
+    if (high == 0 || low == 0) fail("wide run: the error at the rails left a clamp of the analysis filter unused");
+    drain(100);
+  endtask
+
+  // ------------------------------------------------------------------
   // Pass helpers
   // ------------------------------------------------------------------
 
@@ -2018,14 +2265,14 @@
     end
 
     // Full-scale input and near full-scale coefficients drive the basis terms to their widest
-    signal_style = 1;
+    signal_style = STYLE_NOISE;
     write_set(6'd1, random_set(500000));
     wait_raw(60);
     tx_enable = 1'b1;
     drain(100);
     wait_ticks(6000);
     drain(100);
-    signal_style = 0;
+    signal_style = STYLE_TONES;
     check_all_sets("before identification");
 
     // Passes in states above 7 and above 15
@@ -2123,7 +2370,7 @@
     dac_wait      = 0;
     sts_stall     = 0;
     sts_wait      = 0;
-    signal_style  = 0;
+    signal_style  = STYLE_TONES;
     figure_samples  = -1;
     figure_identify = -1;
     figure_latency  = -1;
@@ -2152,6 +2399,7 @@
       "scan_clock":   run_scan_clock();
       "clock_switch": run_clock_switch();
       "state_slots":  run_state_slots();
+      "wide":         run_wide();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
