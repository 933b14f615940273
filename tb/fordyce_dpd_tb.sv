// ------------------------------------------------------------------
// fordyce_dpd_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

module fordyce_dpd_tb;

  import dpd_tb_pkg::*;

  // ------------------------------------------------------------------
  // Sizes and run limits
  // ------------------------------------------------------------------

  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_TICKS   = 1 << 16;
  localparam int MAX_EVENTS  = 64;
  localparam int MAX_ERRORS  = 12;

  localparam int SOURCE_RF   = 0;
  localparam int SOURCE_BB   = 1;
  localparam int SOURCE_SCAN = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAIT   = 2;
  localparam int READY_LOW    = 3;
  localparam int READY_SWITCH = 4;

  localparam int EVENT_COEF   = 0;
  localparam int EVENT_FREQ   = 1;
  localparam int EVENT_SWITCH = 2;

  // Samples before this one after a reset leave uncorrected
  localparam int FIRST_CORRECTED = 64;

  // Pass of the workload's settings, from its first captured sample until the new set acts on the
  // output. The pass runs on fixed counts, so one cycle more or less is a fault in its sequencing,
  // even well inside the 6,000-cycle limit. The 43-tap analysis filter adds 33 cycles to the
  // 23-tap filter's 3,672: 10 zero slots ahead of sample 0, 12 at the end of the first read,
  // 10 up to the last output of the second read and one pipeline stage.
  localparam int IDENTIFY_CYCLES = 3705;

  // Model amplifier: compression of 1/8 of the cubic term, gain 0.8 at 30 degrees
  localparam int          AMP_GAIN_I     = 11351;
  localparam int          AMP_GAIN_Q     = 6554;
  localparam logic [31:0] INVERSE_GAIN   = {16'(-10240), 16'(17734)};
  localparam logic [23:0] SUBBAND_FREQ   = 24'h10_2D0E;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  // +test takes one test or a comma-separated list, run in order in one simulation
  string       run_name;
  string       test_names [$];
  string       test_name;
  int          seed;
  real         period_rf;
  real         period_bb;
  real         period_scan;
  bit          rf_running = 1'b1;
  bit          bb_running = 1'b1;
  logic [31:0] lms_value  = 32'h04;

  // ------------------------------------------------------------------
  // Clocks, reset and controls
  // ------------------------------------------------------------------

  logic        clk_rf;
  logic        clk_bb;
  logic        scan_clk;
  logic        rst_n;
  logic        clk_sel;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic [31:0] s_tx_tdata;
  logic        s_tx_tvalid;
  wire         s_tx_tready;
  wire  [31:0] m_dac_tdata;
  wire         m_dac_tvalid;
  logic        m_dac_tready;
  logic [31:0] s_obs_tdata;
  logic        s_obs_tuser;
  logic        s_obs_tlast;
  logic        s_obs_tvalid;
  wire         s_obs_tready;
  wire  [31:0] m_sts_tdata;
  wire         m_sts_tlast;
  wire         m_sts_tvalid;
  logic        m_sts_tready;

  // Clocks start again at every test, in the phases of time 0. A loop of
  // an earlier start ends at its next edge without driving it.
  int          clock_start = 0;

  task automatic drive_clk_rf(int start);
    clk_rf = 1'b0;
    while (clock_start == start) begin
      #(period_rf / 2.0);
      if (clock_start == start) clk_rf = rf_running ? ~clk_rf : 1'b0;
    end
  endtask

  task automatic drive_clk_bb(int start);
    clk_bb = 1'b0;
    #0.313;
    while (clock_start == start) begin
      #(period_bb / 2.0);
      if (clock_start == start) clk_bb = bb_running ? ~clk_bb : 1'b0;
    end
  endtask

  task automatic drive_scan_clk(int start);
    scan_clk = 1'b0;
    #0.717;
    while (clock_start == start) begin
      #(period_scan / 2.0);
      if (clock_start == start) scan_clk = ~scan_clk;
    end
  endtask

  task automatic start_clocks();
    clock_start++;
    fork
      drive_clk_rf(clock_start);
      drive_clk_bb(clock_start);
      drive_scan_clk(clock_start);
    join_none
  endtask

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  fordyce_dpd dut (
    .clk_rf       (clk_rf),
    .clk_bb       (clk_bb),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .clk_sel      (clk_sel),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_tx_tdata   (s_tx_tdata),
    .s_tx_tvalid  (s_tx_tvalid),
    .s_tx_tready  (s_tx_tready),
    .m_dac_tdata  (m_dac_tdata),
    .m_dac_tvalid (m_dac_tvalid),
    .m_dac_tready (m_dac_tready),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tuser  (s_obs_tuser),
    .s_obs_tlast  (s_obs_tlast),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .m_sts_tdata  (m_sts_tdata),
    .m_sts_tlast  (m_sts_tlast),
    .m_sts_tvalid (m_sts_tvalid),
    .m_sts_tready (m_sts_tready)
  );

  // ------------------------------------------------------------------
  // Error reporting and random numbers
  // ------------------------------------------------------------------

  int          error_count;
  logic [63:0] random_state;

  int          sample_errors;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 4 * MAX_ERRORS) $display("[%0t] CHECK FAILED: %s", $time, message);
  endfunction

  // Sample mismatches come in runs, so only the first few are printed
  function automatic void fail_sample(string message);
    sample_errors++;
    if (sample_errors <= MAX_ERRORS) fail(message);
    else error_count++;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Stateless hash for sample content, so a sample can be regenerated by number
  function automatic logic [31:0] hash32(logic [31:0] value);
    logic [31:0] h;
    h = value ^ 32'h9E37_79B9;
    h = (h ^ (h >> 16)) * 32'h85EB_CA6B;
    h = (h ^ (h >> 13)) * 32'hC2B2_AE35;
    return h ^ (h >> 16);
  endfunction

  // ------------------------------------------------------------------
  // Transmit stimulus
  // ------------------------------------------------------------------

  localparam int STYLE_TONES = 0;
  localparam int STYLE_NOISE = 1;
  localparam int STYLE_WIDE  = 2;
  localparam int STYLE_SPIKE = 3;
  localparam int STYLE_QUIET = 4;

  int signal_style;

  // Lone samples of the clamp run by sample number in the epoch, zero elsewhere
  int          spike_sample [$];
  logic [31:0] spike_word   [$];

  function automatic logic [31:0] spike_input(int sample);
    foreach (spike_sample[s]) begin
      if (spike_sample[s] == sample) return spike_word[s];
    end
    return 32'h0;
  endfunction

  // Wide-carrier case of the reference model, periodic in 64 samples
  localparam string WIDE_CASE   = "tests/cases/eco/ident_wide";
  localparam int    WIDE_PERIOD = 64;

  logic [31:0]  wide_input     [WIDE_PERIOD];
  logic [31:0]  wide_dac       [WIDE_PERIOD];
  logic [31:0]  wide_obs       [WIDE_PERIOD];
  logic [255:0] wide_config    [7];
  logic [255:0] wide_expected  [WIDE_PERIOD];
  logic [103:0] wide_capture   [CAPTURE_LEN];
  logic [63:0]  wide_decimated [2 * DECIM_LEN];
  logic [23:0]  wide_increment [6];

  // Two tones with noise, and a full-scale sample now and then to reach the clamps
  function automatic logic [31:0] stimulus(int number);
    logic [31:0] noise;
    real         angle_1;
    real         angle_2;
    real         value_i;
    real         value_q;
    if (signal_style == STYLE_WIDE) return wide_input[number % WIDE_PERIOD];
    noise = hash32(32'(number) ^ (32'(seed) << 20));

    // Rails within -64..63 keep |x|^2 under 2^14, so every basis term is zero
    if (signal_style == STYLE_QUIET) return pack_iq(int'(noise[6:0]) - 64, int'(noise[22:16]) - 64);
    if (signal_style == STYLE_NOISE || noise[31:27] == 5'd0) return hash32(noise);
    angle_1 = 2.0 * 3.14159265358979 * 0.031 * real'(number);
    angle_2 = 2.0 * 3.14159265358979 * 0.047 * real'(number) + 0.7;
    value_i = 9800.0 * $cos(angle_1) + 8200.0 * $cos(angle_2) + real'(int'(noise[9:0]) - 512);
    value_q = 9800.0 * $sin(angle_1) + 8200.0 * $sin(angle_2) + real'(int'(noise[19:10]) - 512);
    return pack_iq(longint'($rtoi(value_i)), longint'($rtoi(value_q)));
  endfunction

  // ------------------------------------------------------------------
  // Model amplifier
  // ------------------------------------------------------------------

  function automatic logic [31:0] amplifier(logic [31:0] sample);
    longint yi;
    longint yq;
    longint power;
    longint cube_i;
    longint cube_q;
    longint ai;
    longint aq;
    yi     = rail_i(sample);
    yq     = rail_q(sample);
    power  = (yi * yi + yq * yq + 16384) >>> 15;
    cube_i = (yi * power + 16384) >>> 15;
    cube_q = (yq * power + 16384) >>> 15;
    ai     = yi - (cube_i >>> 3);
    aq     = yq - (cube_q >>> 3);
    return pack_iq(sat(round_shift(AMP_GAIN_I * ai - AMP_GAIN_Q * aq, 14), 16),
                   sat(round_shift(AMP_GAIN_I * aq + AMP_GAIN_Q * ai, 14), 16));
  endfunction

  // ------------------------------------------------------------------
  // Bench state shared by the agents
  // ------------------------------------------------------------------

  int          tick_source;
  int          tick_total;
  int          epoch_tick;
  bit          reset_seen;
  bit          reset_applied = 1'b0;
  event        tick_event;

  // Transmit source
  bit          tx_enable;
  int          tx_gap_percent;
  int          tx_number;
  bit          tx_handshake;

  // Converter sink
  int          dac_policy;
  int          dac_ready_percent;
  int          dac_max_stall;
  int          dac_stall;
  int          dac_wait;
  bit          dac_last_valid;
  bit          dac_last_handshake;
  logic [31:0] dac_last_data;

  // Observation and configuration source
  bit          obs_enable;
  int          obs_delay;
  int          obs_gap_period;
  int          obs_gap_phase;
  int          cfg_mix_percent;
  bit          obs_handshake;
  logic [32:0] cfg_queue [$];
  int          cfg_pushed;
  int          cfg_accepted;

  // Flow control model of the main path
  bit          flow_in_valid;
  bit          flow_advance;
  bit          flow_held;
  int          flow_count;
  int          flow_steps;

  // Status sink
  int          sts_policy;
  int          sts_ready_percent;
  int          sts_stall;
  int          sts_wait;
  bit          sts_last_valid;
  bit          sts_last_handshake;
  logic [32:0] sts_last_word;
  logic [31:0] sts_packet [$];
  int          sts_packets;

  // Clock switch watch and responses filed by their own tag
  bit          switch_watch      = 1'b0;
  bit          switch_waiting    = 1'b0;
  bit          switch_status     = 1'b0;
  bit          sts_keyed         = 1'b0;

  // ------------------------------------------------------------------
  // Checker state (one epoch runs from one rst_n assertion to the next)
  // ------------------------------------------------------------------

  logic [31:0] x_in     [MAX_SAMPLES];
  int          in_tick  [MAX_SAMPLES];
  int          cube_i   [MAX_SAMPLES];
  int          cube_q   [MAX_SAMPLES];
  int          fifth_i  [MAX_SAMPLES];
  int          fifth_q  [MAX_SAMPLES];
  coef16_t     coef_of  [MAX_SAMPLES];
  logic [23:0] freq_of  [MAX_SAMPLES];
  bit          corr_of  [MAX_SAMPLES];
  logic [23:0] phase_of [MAX_SAMPLES];
  int          down_i   [MAX_SAMPLES];
  int          down_q   [MAX_SAMPLES];
  logic [31:0] y_out    [MAX_SAMPLES];
  int          out_tick [MAX_SAMPLES];

  int          n_in;
  int          n_out;
  int          n_checked;
  int          n_computed;
  coef16_t     cur_coef;
  logic [23:0] cur_freq;
  bit          cur_corr;

  // Per-tick log for the identification model
  bit          log_obs      [MAX_TICKS];
  bit          log_cfg      [MAX_TICKS];
  logic [31:0] log_obs_data [MAX_TICKS];
  int          log_dac      [MAX_TICKS];
  bit          log_dac_hs   [MAX_TICKS];
  bit          log_ready    [MAX_TICKS];
  bit          log_tx_ready [MAX_TICKS];
  bit          log_run      [MAX_TICKS];
  bit          log_clear    [MAX_TICKS];

  // Cycle of each request header by its tag
  bit          cfg_at_header;
  int          header_tick  [256];

  // Pending parameter changes, resolved in order
  int          ev_kind      [MAX_EVENTS];
  int          ev_low       [MAX_EVENTS];
  int          ev_high      [MAX_EVENTS];
  int          ev_high_tick [MAX_EVENTS];
  bit          ev_high_set  [MAX_EVENTS];
  coef16_t     ev_coef      [MAX_EVENTS][4];
  int          ev_choices   [MAX_EVENTS];
  logic [23:0] ev_freq      [MAX_EVENTS];
  bit          ev_corr      [MAX_EVENTS];
  bit          ev_apply     [MAX_EVENTS];
  string       ev_name      [MAX_EVENTS];
  int          ev_head;
  int          ev_tail;

  bit          apply_watch;
  int          applies_seen;
  int          last_apply_sample;
  int          resolved_tick;
  int          last_switch;

  // ------------------------------------------------------------------
  // Register and coefficient store model
  // ------------------------------------------------------------------

  logic [31:0] reg_control;
  logic [31:0] reg_state;
  logic [31:0] reg_align;
  logic [31:0] reg_nco0;
  logic [31:0] reg_lms;
  set_t        store_word  [64];
  bit          store_known [64];
  bit          store_valid [64];
  int          tag_counter;

  // Responses arrive in request order; a dropped request is never queued
  logic [7:0]  expect_tag    [$];
  logic [3:0]  expect_op     [$];
  logic [7:0]  expect_addr   [$];
  logic [31:0] response_data [256][9];
  bit          response_done [256];
  logic [31:0] response_head [256];
  int          response_size [256];

  // ------------------------------------------------------------------
  // Observation stream
  // ------------------------------------------------------------------

  bit obs_rails = 1'b0;

  // Both rails at full scale, turning by a quarter turn a sample, with the sign inverted every
  // 256 samples and in one sample of 47
  function automatic logic [31:0] rails_observation(int index);
    logic [1:0] sign;
    case (index % 4)
      0:       sign = 2'b00;
      1:       sign = 2'b01;
      2:       sign = 2'b11;
      default: sign = 2'b10;
    endcase
    if (((index / 256) % 2 == 1) != (index % 47 == 0)) sign = ~sign;
    return {sign[1] ? 16'h8000 : 16'h7FFF, sign[0] ? 16'h8000 : 16'h7FFF};
  endfunction

  // The wide-carrier run takes the model's observation of its periodic output
  function automatic logic [31:0] observation(int index);
    if (obs_rails) return rails_observation(index);
    if (signal_style == STYLE_WIDE) return wide_obs[index % WIDE_PERIOD];
    return amplifier(y_out[index]);
  endfunction

  // ------------------------------------------------------------------
  // Main path reference
  // ------------------------------------------------------------------

  function automatic void terms_of(int n, output int phi [6]);
    phi[0] = cube_i[n];
    phi[1] = cube_q[n];
    phi[2] = fifth_i[n];
    phi[3] = fifth_q[n];
    phi[4] = (n > 0) ? cube_i[n - 1] : 0;
    phi[5] = (n > 0) ? cube_q[n - 1] : 0;
  endfunction

  function automatic void down_mixed(int n, coef16_t coef, logic [23:0] phase, output int vi,
                                     output int vq);
    int phi [6];
    int ui;
    int uq;
    terms_of(n, phi);
    weight(coef, phi, ui, uq);
    mix_down(ui, uq, phase, vi, vq);
  endfunction

  // Phases and down-mixed values of the committed parameters
  function automatic void compute_upto(int last);
    for (int n = n_computed; n <= last && n < n_in; n++) begin
      phase_of[n] = (n == 0) ? 24'h0 : phase_of[n - 1] + freq_of[n - 1];
      down_mixed(n, coef_of[n], phase_of[n], down_i[n], down_q[n]);
      n_computed = n + 1;
    end
  endfunction

  // Correction of one output
  function automatic void correction(logic [23:0] phase, int vi [23], int vq [23], output int zi, output int zq);
    longint acc_i;
    longint acc_q;
    int     li;
    int     lq;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < 23; k++) begin
      acc_i += longint'(lowpass_tap(k)) * vi[k];
      acc_q += longint'(lowpass_tap(k)) * vq[k];
    end
    li = int'(sat(round_shift(acc_i, 15), 16));
    lq = int'(sat(round_shift(acc_q, 15), 16));
    mix_up(li, lq, phase, zi, zq);
  endfunction

  function automatic logic [31:0] output_of(int m, bit corr, logic [23:0] phase, int vi [23], int vq [23]);
    int zi;
    int zq;
    if (!corr || m < FIRST_CORRECTED) return x_in[m];
    correction(phase, vi, vq, zi, zq);
    return pack_iq(sat(longint'(rail_i(x_in[m])) + zi, 16), sat(longint'(rail_q(x_in[m])) + zq, 16));
  endfunction

  function automatic logic [31:0] expected_output(int m);
    int vi [23];
    int vq [23];
    for (int k = 0; k < 23; k++) begin
      vi[k] = (m + 11 - k >= 0) ? down_i[m + 11 - k] : 0;
      vq[k] = (m + 11 - k >= 0) ? down_q[m + 11 - k] : 0;
    end
    return output_of(m, corr_of[m], phase_of[m], vi, vq);
  endfunction

  localparam logic [3:0] CLAMP_I_HIGH = 4'b0001;
  localparam logic [3:0] CLAMP_I_LOW  = 4'b0010;
  localparam logic [3:0] CLAMP_Q_HIGH = 4'b0100;
  localparam logic [3:0] CLAMP_Q_LOW  = 4'b1000;

  // Clamped rails of sample m
  function automatic logic [3:0] clamps_of(int m);
    int     vi [23];
    int     vq [23];
    int     zi;
    int     zq;
    longint sum_i;
    longint sum_q;
    if (!corr_of[m] || m < FIRST_CORRECTED) return 4'b0000;
    compute_upto(m + 11);
    for (int k = 0; k < 23; k++) begin
      vi[k] = (m + 11 - k >= 0) ? down_i[m + 11 - k] : 0;
      vq[k] = (m + 11 - k >= 0) ? down_q[m + 11 - k] : 0;
    end
    correction(phase_of[m], vi, vq, zi, zq);
    sum_i = longint'(rail_i(x_in[m])) + zi;
    sum_q = longint'(rail_q(x_in[m])) + zq;
    return {sum_q < -32768, sum_q > 32767, sum_i < -32768, sum_i > 32767};
  endfunction

  // ------------------------------------------------------------------
  // Trial of one pending change at switch sample k, over outputs first..last
  // ------------------------------------------------------------------

  int          trial_i     [MAX_SAMPLES];
  int          trial_q     [MAX_SAMPLES];
  logic [23:0] trial_phase [MAX_SAMPLES];

  function automatic int trial(int slot, int choice, int k, int first, int last);
    int vi [23];
    int vq [23];
    bit corr;
    logic [31:0] expected;
    for (int n = first - 11; n <= last + 11; n++) begin
      if (n < 0) continue;
      trial_phase[n] = phase_of[n];
      if (ev_kind[slot] == EVENT_FREQ && n > k) trial_phase[n] = phase_of[k] + 24'(n - k) * ev_freq[slot];
      if (ev_kind[slot] == EVENT_COEF && n >= k) begin
        down_mixed(n, ev_coef[slot][choice], trial_phase[n], trial_i[n], trial_q[n]);
      end else if (ev_kind[slot] == EVENT_FREQ && n > k) begin
        down_mixed(n, coef_of[n], trial_phase[n], trial_i[n], trial_q[n]);
      end else begin
        trial_i[n] = down_i[n];
        trial_q[n] = down_q[n];
      end
    end
    for (int m = first; m <= last; m++) begin
      for (int j = 0; j < 23; j++) begin
        vi[j] = (m + 11 - j >= 0) ? trial_i[m + 11 - j] : 0;
        vq[j] = (m + 11 - j >= 0) ? trial_q[m + 11 - j] : 0;
      end
      corr   = (ev_kind[slot] == EVENT_SWITCH && m >= k) ? ev_corr[slot] : corr_of[m];
      expected = output_of(m, corr, trial_phase[m], vi, vq);
      if (expected !== y_out[m]) return m;
    end
    return last + 1;
  endfunction

  // Commit a resolved change from switch sample k on
  function automatic void commit(int slot, int choice, int k);
    for (int n = k; n < n_in; n++) begin
      case (ev_kind[slot])
        EVENT_COEF:   coef_of[n] = ev_coef[slot][choice];
        EVENT_FREQ:   freq_of[n] = ev_freq[slot];
        EVENT_SWITCH: corr_of[n] = ev_corr[slot];
        default: ;
      endcase
    end
    case (ev_kind[slot])
      EVENT_COEF:   cur_coef = ev_coef[slot][choice];
      EVENT_FREQ:   cur_freq = ev_freq[slot];
      EVENT_SWITCH: cur_corr = ev_corr[slot];
      default: ;
    endcase
    if (n_computed > k) n_computed = (k > 0) ? k : 0;
    last_switch = k;
  endfunction

  // ------------------------------------------------------------------
  // Pending changes
  // ------------------------------------------------------------------

  function automatic int add_event(int kind, string name, int low, int window_ticks);
    int slot;
    if (ev_tail - ev_head >= MAX_EVENTS) begin
      fail("testbench event queue overflow");
      return 0;
    end
    slot               = ev_tail % MAX_EVENTS;
    ev_tail++;
    ev_kind[slot]      = kind;
    ev_name[slot]      = name;
    ev_low[slot]       = (low > 0) ? low : 0;
    ev_high[slot]      = 0;
    ev_high_set[slot]  = 1'b0;
    ev_high_tick[slot] = epoch_tick + window_ticks;
    ev_choices[slot]   = 0;
    ev_apply[slot]     = 1'b0;
    return slot;
  endfunction

  // A change made before the first sample after reset acts on every sample; the
  // scenario then holds the transmit stream off for a while.
  function automatic void add_coef_event(string name, coef16_t coef);
    int slot;
    if (n_in == 0) begin
      cur_coef = coef;
      return;
    end
    slot = add_event(EVENT_COEF, name, n_in - 24, 100);
    ev_coef[slot][0] = coef;
    ev_choices[slot] = 1;
  endfunction

  function automatic void add_freq_event(logic [23:0] freq);
    int slot;
    if (n_in == 0) begin
      cur_freq = freq;
      return;
    end
    slot = add_event(EVENT_FREQ, "NCO0 write", n_in - 40, 100);
    ev_freq[slot] = freq;
  endfunction

  function automatic void add_switch_event(bit corr);
    int slot;
    if (n_in == 0) begin
      cur_corr = corr;
      return;
    end
    slot = add_event(EVENT_SWITCH, "CONTROL.correct write", n_in - 40, 100);
    ev_corr[slot] = corr;
  endfunction

  // An unannounced change of the output while identification runs
  function automatic void add_apply_event(int m);
    int slot;
    int low;
    low = m - 24;
    if (low <= last_apply_sample) low = last_apply_sample + 1;
    slot = add_event(EVENT_COEF, "coefficient update from a pass", low, 0);
    ev_high[slot]     = m + 12;
    ev_high_set[slot] = 1'b1;
    ev_apply[slot]    = 1'b1;
  endfunction

  function automatic bit apply_waiting();
    int slot;
    slot = ev_head % MAX_EVENTS;
    return ev_head != ev_tail && ev_apply[slot] && ev_choices[slot] == 0;
  endfunction

  function automatic bit events_pending();
    return ev_head != ev_tail;
  endfunction

  // ------------------------------------------------------------------
  // Checker step, run on every tick
  // ------------------------------------------------------------------

  function automatic void resolve_head();
    int slot;
    int first;
    int last;
    int reach;
    int best_reach;
    int best_k;
    int best_choice;
    logic [31:0] expected;
    slot  = ev_head % MAX_EVENTS;
    first = ev_low[slot] - 11;
    if (first < n_checked && !ev_apply[slot]) first = n_checked;
    if (first < 0) first = 0;
    last        = ev_high[slot] + 12;
    best_reach  = -1;
    best_k      = ev_low[slot];
    best_choice = 0;
    compute_upto(last + 12);
    for (int choice = 0; choice < ev_choices[slot] || (choice == 0 && ev_kind[slot] != EVENT_COEF);
         choice++) begin
      for (int k = ev_low[slot]; k <= ev_high[slot]; k++) begin
        reach = trial(slot, choice, k, first, last);
        if (reach > best_reach) begin
          best_reach  = reach;
          best_k      = k;
          best_choice = choice;
        end
        if (reach > last) break;
      end
      if (best_reach > last) break;
    end
    if (best_reach <= last) begin
      commit(slot, best_choice, best_k);
      compute_upto(best_reach + 12);
      expected = expected_output(best_reach);
      fail($sformatf("%s: no switch point in samples %0d..%0d explains the output; sample %0d in %08h out %08h expected %08h",
                     ev_name[slot], ev_low[slot], ev_high[slot], best_reach, x_in[best_reach],
                     y_out[best_reach], expected));
    end else begin
      commit(slot, best_choice, best_k);
    end
    if (ev_apply[slot]) begin
      applies_seen++;
      last_apply_sample = best_k;
      resolved_tick     = (best_k >= 11) ? out_tick[best_k - 11] : out_tick[0];
    end
    n_checked = (first > n_checked) ? first : n_checked;
    ev_head++;
  endfunction

  function automatic void checker_step();
    int slot;
    int limit;
    logic [31:0] expected;

    // Close the search window of changes whose effect must have been seen
    for (int e = ev_head; e < ev_tail; e++) begin
      slot = e % MAX_EVENTS;
      if (!ev_high_set[slot] && epoch_tick >= ev_high_tick[slot]) begin
        ev_high[slot]     = n_in + 2;
        ev_high_set[slot] = 1'b1;
      end
    end

    forever begin
      limit = n_out - 1;
      if (limit > n_in - 13) limit = n_in - 13;
      if (ev_head != ev_tail) begin
        slot = ev_head % MAX_EVENTS;
        if (ev_kind[slot] == EVENT_SWITCH) begin
          if (limit > ev_low[slot] - 1) limit = ev_low[slot] - 1;
        end else if (limit > ev_low[slot] - 12) begin
          limit = ev_low[slot] - 12;
        end
      end

      // Plain comparison up to the first pending change
      if (n_checked <= limit) begin
        compute_upto(limit + 11);
        while (n_checked <= limit) begin
          expected = expected_output(n_checked);
          if (expected !== y_out[n_checked]) begin
            if (apply_watch && ev_head == ev_tail) begin
              add_apply_event(n_checked);
              break;
            end
            fail_sample($sformatf("output sample %0d: in %08h out %08h expected %08h (tick %0d)", n_checked,
                           x_in[n_checked], y_out[n_checked], expected, out_tick[n_checked]));
          end
          n_checked++;
        end
      end

      // Resolve the first pending change once its window has left the design
      if (ev_head == ev_tail) break;
      slot = ev_head % MAX_EVENTS;
      if (!ev_high_set[slot]) break;
      if (ev_kind[slot] == EVENT_COEF && ev_choices[slot] == 0) break;
      if (n_out <= ev_high[slot] + 12 || n_in <= ev_high[slot] + 24) break;
      if (n_checked < ev_low[slot] - 12 && !ev_apply[slot]) break;
      resolve_head();
    end
  endfunction

  function automatic void record_input(logic [31:0] data);
    if (n_in >= MAX_SAMPLES) return;
    x_in[n_in]    = data;
    in_tick[n_in] = epoch_tick;
    basis_terms(rail_i(data), rail_q(data), cube_i[n_in], cube_q[n_in], fifth_i[n_in], fifth_q[n_in]);
    coef_of[n_in] = cur_coef;
    freq_of[n_in] = cur_freq;
    corr_of[n_in] = cur_corr;
    n_in++;
  endfunction

  function automatic void record_output(logic [31:0] data);
    if (n_out >= MAX_SAMPLES) return;
    y_out[n_out]    = data;
    out_tick[n_out] = epoch_tick;
    n_out++;
    if (n_out > n_in) fail($sformatf("output sample %0d left before its input arrived", n_out - 1));
  endfunction

  // The offer on m_dac follows the ports in the same cycle, while the step follows them one cycle
  // late. While they are closed only the word offered in the cycle before and not taken then stays
  // offered, and the others wait for the ports to reopen.
  function automatic bit flow_offer(bit run);
    return run ? flow_count != 0 : flow_held;
  endfunction

  // The first 35 steps after reset leave nothing in the output buffer
  function automatic void flow_update(bit load, bit pop, bit run);
    bit in_valid_next;
    bit push;
    push          = flow_advance && flow_steps >= PIPE_STAGES;
    in_valid_next = load || (flow_in_valid && !flow_advance);
    if (flow_advance && flow_steps < PIPE_STAGES) flow_steps++;
    flow_held     = flow_offer(run) && !pop;
    flow_count    = flow_count + int'(push) - int'(pop);
    flow_advance  = run && in_valid_next && flow_count < 2;
    flow_in_valid = in_valid_next;
  endfunction

  // ------------------------------------------------------------------
  // Epoch start at every rst_n assertion
  // ------------------------------------------------------------------

  function automatic void new_epoch();
    epoch_tick        = 0;
    n_in              = 0;
    n_out             = 0;
    n_checked         = 0;
    n_computed        = 0;
    flow_in_valid     = 1'b0;
    flow_advance      = 1'b0;
    flow_held         = 1'b0;
    flow_count        = 0;
    flow_steps        = 0;
    cur_coef          = '0;
    cur_freq          = 24'h0;
    cur_corr          = 1'b0;
    ev_head           = 0;
    ev_tail           = 0;
    apply_watch       = 1'b0;
    last_apply_sample = 0;
    last_switch       = 0;
    reg_control       = 32'h0;
    reg_state         = 32'h0;
    reg_align         = 32'h0;
    reg_nco0          = 32'h0;
    reg_lms           = 32'h74;
    cfg_at_header     = 1'b1;
    for (int s = 0; s < 64; s++) store_valid[s] = 1'b0;
    expect_tag.delete();
    expect_op.delete();
    expect_addr.delete();
    sts_packet.delete();
  endfunction

  // ------------------------------------------------------------------
  // Agents, run on the falling edge of the clock that the core runs on
  // ------------------------------------------------------------------

  function automatic void handle_response();
    logic [31:0] header;
    logic [7:0]  tag;
    int          length;
    sts_packets++;
    header = sts_packet[0];
    if (sts_keyed) begin
      tag = header[23:16];
      for (int w = 1; w < sts_packet.size() && w < 10; w++) response_data[tag][w - 1] = sts_packet[w];
      response_head[tag] = header;
      response_size[tag] = sts_packet.size();
      response_done[tag] = 1'b1;
      sts_packet.delete();
      return;
    end
    if (expect_tag.size() == 0) begin
      fail($sformatf("unexpected response packet, header %08h, %0d words", header, sts_packet.size()));
      sts_packet.delete();
      return;
    end
    tag    = expect_tag.pop_front();
    length = (expect_op[0] == OP_READ_SET) ? 9 : 2;
    if (header[31:28] != expect_op[0] || header[23:16] != tag || header[7:0] != expect_addr[0] ||
        header[27:24] != 4'h0 || header[15:8] != 8'h0) begin
      fail($sformatf("response header %08h, expected opcode %0d tag %02h address %02h", header,
                     expect_op[0], tag, expect_addr[0]));
    end
    if (sts_packet.size() != length) begin
      fail($sformatf("response to tag %02h has %0d words, expected %0d", tag, sts_packet.size(), length));
    end
    for (int w = 1; w < length && w < sts_packet.size(); w++) response_data[tag][w - 1] = sts_packet[w];
    response_done[tag] = 1'b1;
    void'(expect_op.pop_front());
    void'(expect_addr.pop_front());
    sts_packet.delete();
  endfunction

  function automatic void bench_tick();
    bit          ports_open;
    bit          dac_offer;
    bit          dac_ready;
    bit          dac_hs;
    bit          sts_ready;
    bit          sts_hs;
    bit          tx_hs;
    bit          obs_hs;
    bit          clear_hs;
    int          index;
    logic [32:0] word;

    tick_total++;
    epoch_tick++;

    // Port values while the core is in reset
    if (!rst_n && epoch_tick > 1) begin
      if (s_tx_tready !== 1'b0 || s_obs_tready !== 1'b0 || m_dac_tvalid !== 1'b0 || m_sts_tvalid !== 1'b0) begin
        fail($sformatf("handshake outputs in reset: s_tx_tready %b s_obs_tready %b m_dac_tvalid %b m_sts_tvalid %b",
                       s_tx_tready, s_obs_tready, m_dac_tvalid, m_sts_tvalid));
      end
    end

    // Handshake outputs against the flow control model
    if (rst_n && s_tx_tready !== (s_obs_tready === 1'b1 && (!flow_in_valid || flow_advance))) begin
      fail($sformatf("s_tx_tready is %b; the flow model gives %b (run %b, input held %b, advance %b)", s_tx_tready,
                     s_obs_tready === 1'b1 && (!flow_in_valid || flow_advance), s_obs_tready, flow_in_valid,
                     flow_advance));
    end
    ports_open = s_obs_tready === 1'b1;
    dac_offer  = flow_offer(ports_open);
    if (rst_n && m_dac_tvalid !== dac_offer) begin
      fail($sformatf("m_dac_tvalid is %b; the flow model gives %b with %0d words in the output buffer%s",
                     m_dac_tvalid, dac_offer, flow_count, ports_open ? "" : " and the ports closed"));
    end

    // No new word on m_dac or m_sts while the ports are closed for a clock switch
    if (switch_watch && rst_n && !ports_open) begin
      if (m_dac_tvalid === 1'b1 && !(dac_last_valid && !dac_last_handshake)) begin
        fail($sformatf("m_dac offers a new word %08h while the ports are closed for a clock switch", m_dac_tdata));
      end
      if (m_sts_tvalid === 1'b1 && !(sts_last_valid && !sts_last_handshake)) begin
        fail($sformatf("m_sts offers a new word %08h while the ports are closed for a clock switch", m_sts_tdata));
      end
      if (flow_count > int'(dac_offer)) switch_waiting = 1'b1;
      if (m_sts_tvalid === 1'b1) switch_status = 1'b1;
    end

    // Converter sink
    if (dac_last_valid && !dac_last_handshake && !reset_seen) begin
      if (m_dac_tvalid !== 1'b1) fail("m_dac_tvalid fell before its handshake");
      else if (m_dac_tdata !== dac_last_data) fail("m_dac_tdata changed before its handshake");
    end
    case (dac_policy)
      READY_ALWAYS: dac_ready = 1'b1;
      READY_LOW:    dac_ready = 1'b0;
      READY_WAIT: begin
        dac_ready = 1'b0;
        if (m_dac_tvalid === 1'b1) begin
          if (dac_wait > 0) dac_wait--;
          else dac_ready = 1'b1;
        end
      end
      READY_SWITCH: begin
        dac_ready = (ports_open || flow_held) && (chance(dac_ready_percent) || dac_stall >= dac_max_stall);
      end
      default: begin
        dac_ready = chance(dac_ready_percent) || dac_stall >= dac_max_stall;
      end
    endcase
    dac_stall    = dac_ready ? 0 : dac_stall + 1;
    dac_hs       = dac_ready && m_dac_tvalid === 1'b1;
    m_dac_tready = dac_ready;
    if (dac_hs) begin
      record_output(m_dac_tdata);
      dac_wait = random_range(0, 3);
    end
    dac_last_valid     = m_dac_tvalid === 1'b1;
    dac_last_handshake = dac_hs;
    dac_last_data      = m_dac_tdata;

    // Status sink
    if (sts_last_valid && !sts_last_handshake && !reset_seen) begin
      if (m_sts_tvalid !== 1'b1) fail("m_sts_tvalid fell before its handshake");
      else if ({m_sts_tlast, m_sts_tdata} !== sts_last_word) fail("m_sts word changed before its handshake");
    end
    case (sts_policy)
      READY_ALWAYS: sts_ready = 1'b1;
      READY_LOW:    sts_ready = 1'b0;
      READY_WAIT: begin
        sts_ready = 1'b0;
        if (m_sts_tvalid === 1'b1) begin
          if (sts_wait > 0) sts_wait--;
          else sts_ready = 1'b1;
        end
      end
      default: sts_ready = chance(sts_ready_percent) || sts_stall >= dac_max_stall;
    endcase
    sts_stall = sts_ready ? 0 : sts_stall + 1;
    sts_hs       = sts_ready && m_sts_tvalid === 1'b1;
    m_sts_tready = sts_ready;
    if (sts_hs) begin
      sts_wait = random_range(0, 3);
      sts_packet.push_back(m_sts_tdata);
      if (m_sts_tlast === 1'b1) handle_response();
      else if (sts_packet.size() > 9) begin
        fail("response packet longer than nine words");
        sts_packet.delete();
      end
    end
    sts_last_valid     = m_sts_tvalid === 1'b1;
    sts_last_handshake = sts_hs;
    sts_last_word      = {m_sts_tlast, m_sts_tdata};

    // Transmit source
    if (!(s_tx_tvalid && !tx_handshake)) begin
      if (tx_enable && !chance(tx_gap_percent)) begin
        s_tx_tvalid = 1'b1;
        s_tx_tdata  = (signal_style == STYLE_SPIKE) ? spike_input(n_in) : stimulus(tx_number);
        tx_number++;
      end else begin
        s_tx_tvalid = 1'b0;
      end
    end
    tx_hs        = s_tx_tvalid && s_tx_tready === 1'b1;
    tx_handshake = tx_hs;
    if (tx_hs) record_input(s_tx_tdata);

    // Observation and configuration source
    if (!(s_obs_tvalid && !obs_handshake)) begin
      s_obs_tvalid = 1'b0;
      if (cfg_queue.size() > 0 && !chance(cfg_mix_percent)) begin
        word         = cfg_queue.pop_front();
        s_obs_tvalid = 1'b1;
        s_obs_tuser  = 1'b1;
        s_obs_tlast  = word[32];
        s_obs_tdata  = word[31:0];
      end else if (obs_enable && !(obs_gap_period > 0 && epoch_tick % obs_gap_period == obs_gap_phase)) begin
        index        = n_out - obs_delay;
        s_obs_tvalid = 1'b1;
        s_obs_tuser  = 1'b0;
        s_obs_tlast  = 1'b0;
        s_obs_tdata  = (index >= 0 && index < n_out) ? observation(index) : 32'h0;
      end
    end
    obs_hs        = s_obs_tvalid && s_obs_tready === 1'b1;
    obs_handshake = obs_hs;
    clear_hs      = 1'b0;
    if (obs_hs && s_obs_tuser) begin
      cfg_accepted++;
      if (cfg_at_header) begin
        header_tick[s_obs_tdata[23:16]] = epoch_tick;
        clear_hs = s_obs_tdata[31:28] == OP_COMMAND && s_obs_tdata[2];
      end
      cfg_at_header = s_obs_tlast;
    end

    // Flow control model: next state from this cycle's handshakes
    flow_update(tx_hs, dac_hs, ports_open);

    // Log for the identification model
    if (epoch_tick < MAX_TICKS) begin
      log_obs[epoch_tick]      = obs_hs && !s_obs_tuser;
      log_cfg[epoch_tick]      = obs_hs && s_obs_tuser;
      log_obs_data[epoch_tick] = s_obs_tdata;
      log_dac[epoch_tick]      = n_out;
      log_dac_hs[epoch_tick]   = dac_hs;
      log_ready[epoch_tick]    = dac_policy == READY_ALWAYS;
      log_tx_ready[epoch_tick] = s_tx_tready === 1'b1;
      log_run[epoch_tick]      = s_obs_tready === 1'b1;
      log_clear[epoch_tick]    = clear_hs;
    end

    reset_seen = 1'b0;
    checker_step();
  endfunction

  // Gate-level runs can start every flop and bench variable at ones, so a clock falls at time 0.
  // The agents and checks wait for the first rst_n assertion, as nothing before it is defined.
  always @(negedge clk_rf) begin
    if (reset_applied && tick_source == SOURCE_RF) begin
      bench_tick();
      ->tick_event;
    end
  end

  always @(negedge clk_bb) begin
    if (reset_applied && tick_source == SOURCE_BB) begin
      bench_tick();
      ->tick_event;
    end
  end

  always @(negedge scan_clk) begin
    if (reset_applied && tick_source == SOURCE_SCAN) begin
      bench_tick();
      ->tick_event;
    end
  end

  // ------------------------------------------------------------------
  // Identification model: find the capture behind a stored set
  // ------------------------------------------------------------------

  int          capture_xi [CAPTURE_LEN];
  int          capture_xq [CAPTURE_LEN];
  int          capture_yi [CAPTURE_LEN];
  int          capture_yq [CAPTURE_LEN];
  int          found_window;

  function automatic bit qualifies(int t);
    if (t < 1 || t + 1 >= MAX_TICKS || t + 1 > epoch_tick) return 1'b0;
    if (!log_obs[t] || log_cfg[t]) return 1'b0;
    if (log_ready[t] && log_ready[t + 1] && !log_dac_hs[t + 1]) return 1'b0;
    return 1'b1;
  endfunction

  int          tick_ci [MAX_TICKS];
  int          tick_cq [MAX_TICKS];
  int          tick_fi [MAX_TICKS];
  int          tick_fq [MAX_TICKS];
  int          tick_ei [MAX_TICKS];
  int          tick_eq [MAX_TICKS];

  function automatic logic [31:0] aligned_input(int t, int align);
    int index;
    index = log_dac[t] - align;
    return (index >= 0 && index < n_in) ? x_in[index] : 32'h0;
  endfunction

  function automatic void capture_terms(int first, int last, logic [31:0] gain, int align);
    logic [31:0] x;
    for (int t = first; t <= last; t++) begin
      x = aligned_input(t, align);
      basis_terms(rail_i(x), rail_q(x), tick_ci[t], tick_cq[t], tick_fi[t], tick_fq[t]);
      capture_error(rail_i(x), rail_q(x), rail_i(log_obs_data[t]), rail_q(log_obs_data[t]), gain,
                    tick_ei[t], tick_eq[t]);
    end
  endfunction

  // Capture, decimated words and increments of the latest predicted pass, laid out as in the
  // capture and decimated RAMs
  logic [103:0] pass_capture [CAPTURE_LEN];
  logic [63:0]  pass_words   [2 * DECIM_LEN];
  longint       pass_delta   [6];

  // Predicted set of the pass whose window starts at tick t0 (capture_terms done)
  function automatic set_t predict_pass(int t0, set_t base, logic [23:0] freq, int align, int step,
                                        int iterations);
    int a_i [4][CAPTURE_LEN];
    int a_q [4][CAPTURE_LEN];
    int lane_i [CAPTURE_LEN];
    int lane_q [CAPTURE_LEN];
    int d_i [DECIM_LEN];
    int d_q [DECIM_LEN];
    int term_i [3][DECIM_LEN];
    int term_q [3][DECIM_LEN];
    int err_i [DECIM_LEN];
    int err_q [DECIM_LEN];
    longint delta [6];
    logic [31:0] x;
    for (int n = 0; n < CAPTURE_LEN; n++) begin
      x             = aligned_input(t0 + n, align);
      a_i[0][n]     = tick_ci[t0 + n] * 16;
      a_q[0][n]     = tick_cq[t0 + n] * 16;
      a_i[1][n]     = tick_fi[t0 + n] * 16;
      a_q[1][n]     = tick_fq[t0 + n] * 16;
      a_i[2][n]     = tick_ci[t0 + n - 1] * 16;
      a_q[2][n]     = tick_cq[t0 + n - 1] * 16;
      a_i[3][n]     = tick_ei[t0 + n];
      a_q[3][n]     = tick_eq[t0 + n];
      capture_xi[n] = rail_i(x);
      capture_xq[n] = rail_q(x);
      capture_yi[n] = rail_i(log_obs_data[t0 + n]);
      capture_yq[n] = rail_q(log_obs_data[t0 + n]);
      pass_capture[n] = {16'(a_q[3][n]), 16'(a_i[3][n]), 12'(tick_cq[t0 + n - 1]), 12'(tick_ci[t0 + n - 1]),
                         12'(tick_fq[t0 + n]), 12'(tick_fi[t0 + n]), 12'(tick_cq[t0 + n]), 12'(tick_ci[t0 + n])};
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_i = a_i[lane];
      lane_q = a_q[lane];
      decimate(lane_i, lane_q, freq, d_i, d_q);
      for (int k = 0; k < DECIM_LEN; k++) begin
        pass_words[2 * k + lane / 2][32 * (lane % 2) +: 32] = {16'(d_q[k]), 16'(d_i[k])};
      end
      if (lane < 3) begin
        term_i[lane] = d_i;
        term_q[lane] = d_q;
      end else begin
        err_i = d_i;
        err_q = d_q;
      end
    end
    lms_increment(term_i, term_q, err_i, err_q, step, iterations, delta);
    pass_delta = delta;
    return apply_increment(base, delta);
  endfunction

  // Window whose loop gain estimate equals the given one; returns the start or -1
  function automatic int find_gain_window(logic [31:0] estimate, int first, int last);
    int          settle;
    int          run_length;
    logic [31:0] x;
    logic [31:0] candidate;
    settle = int'(reg_align[7:0]) + 64;
    if (first < settle + 2) first = settle + 2;
    if (last + CAPTURE_LEN >= epoch_tick) last = epoch_tick - CAPTURE_LEN - 1;
    for (int t0 = first; t0 <= last; t0++) begin
      run_length = 0;
      for (int t = t0 - settle; t < t0 + CAPTURE_LEN; t++) begin
        if (!qualifies(t)) break;
        run_length++;
      end
      if (run_length < settle + CAPTURE_LEN) continue;
      for (int n = 0; n < CAPTURE_LEN; n++) begin
        x             = aligned_input(t0 + n, int'(reg_align[7:0]));
        capture_xi[n] = rail_i(x);
        capture_xq[n] = rail_q(x);
        capture_yi[n] = rail_i(log_obs_data[t0 + n]);
        capture_yq[n] = rail_q(log_obs_data[t0 + n]);
      end
      if (gain_estimate(capture_xi, capture_xq, capture_yi, capture_yq, candidate) && candidate == estimate) begin
        return t0;
      end
    end
    return -1;
  endfunction

  // Search window starts in first..last; returns the start or -1
  function automatic int find_window(set_t stored, set_t base, logic [31:0] gain, int first, int last);
    int   run_length;
    int   settle;
    set_t predicted;
    settle = int'(reg_align[7:0]) + 64;
    if (first < settle + 2) first = settle + 2;
    if (last + CAPTURE_LEN >= epoch_tick) last = epoch_tick - CAPTURE_LEN - 1;
    if (last < first) return -1;
    capture_terms(first - 1, last + CAPTURE_LEN, gain, int'(reg_align[7:0]));
    for (int t0 = first; t0 <= last; t0++) begin
      run_length = 0;
      for (int t = t0 - settle; t < t0 + CAPTURE_LEN; t++) begin
        if (!qualifies(t)) break;
        run_length++;
      end
      if (run_length < settle + CAPTURE_LEN) continue;
      predicted = predict_pass(t0, base, reg_nco0[23:0], int'(reg_align[7:0]), int'(reg_lms[3:0]),
                               int'(reg_lms[6:4]) + 1);
      if (predicted == stored) begin
        found_window = t0;
        return t0;
      end
    end
    return -1;
  endfunction

  // Printed with +dump only, for analysis of a pass that matches no window
  function automatic void dump_capture(int first, int last, set_t base, set_t stored, logic [31:0] gain);
    int low;
    int high;
    $display("DUMP_PARAM %0d %0d %0d %0d %0d %h %h %h %0d %0d", int'(reg_align[7:0]), reg_nco0[23:0],
             int'(reg_lms[3:0]), int'(reg_lms[6:4]) + 1, 0, gain, base[119:0], stored[119:0], first, last);
    low  = n_in;
    high = 0;
    for (int t = first - 100; t <= last + CAPTURE_LEN + 100 && t < epoch_tick; t++) begin
      if (t < 1) continue;
      $display("DUMP_T %0d %0d %0d %0d %h %0d %0d", t, log_obs[t], log_cfg[t], log_dac[t], log_obs_data[t],
               log_ready[t], log_dac_hs[t]);
      if (log_dac[t] - int'(reg_align[7:0]) < low) low = log_dac[t] - int'(reg_align[7:0]);
      if (log_dac[t] > high) high = log_dac[t];
    end
    for (int n = (low > 0 ? low : 0); n <= high && n < n_in; n++) $display("DUMP_X %0d %h", n, x_in[n]);
  endfunction

  // ------------------------------------------------------------------
  // Scenario helpers: waiting
  // ------------------------------------------------------------------


  task automatic serve_apply();
    set_t stored;
    int   slot;
    slot = ev_head % MAX_EVENTS;
    read_set(reg_state[5:0], stored);
    if (!apply_waiting()) return;
    ev_coef[slot][0] = set_to_coef(stored);
    ev_choices[slot] = 1;
    store_word[reg_state[5:0]]  = stored;
    store_known[reg_state[5:0]] = 1'b1;
    store_valid[reg_state[5:0]] = 1'b1;
  endtask

  task automatic wait_ticks(int count);
    repeat (count) begin
      @(tick_event);
      if (apply_waiting()) serve_apply();
    end
  endtask

  task automatic wait_raw(int count);
    repeat (count) @(tick_event);
  endtask

  // Wait until the checker has seen every change through
  task automatic settle_checker(int limit);
    int waited;
    waited = 0;
    while (events_pending() && waited < limit) begin
      wait_ticks(1);
      waited++;
    end
    if (events_pending()) fail($sformatf("change '%s' never resolved", ev_name[ev_head % MAX_EVENTS]));
  endtask

  task automatic wait_run(int limit);
    int waited;
    waited = 0;
    while (s_obs_tready !== 1'b1 && waited < limit) begin
      wait_raw(1);
      waited++;
    end
    if (s_obs_tready !== 1'b1) fail($sformatf("s_obs_tready did not rise within %0d cycles", limit));
  endtask

  // ------------------------------------------------------------------
  // Scenario helpers: configuration packets
  // ------------------------------------------------------------------

  function automatic logic [31:0] header(logic [3:0] opcode, logic [7:0] tag, logic [7:0] address);
    return {opcode, 4'h0, tag, 8'h00, address};
  endfunction

  function automatic logic [7:0] next_tag();
    tag_counter = (tag_counter + 1) % 256;
    response_done[tag_counter] = 1'b0;
    return 8'(tag_counter);
  endfunction

  task automatic send_words(logic [31:0] words [$]);
    int target;
    int waited;
    foreach (words[w]) cfg_queue.push_back({w == words.size() - 1, words[w]});
    cfg_pushed += words.size();
    target = cfg_pushed;
    waited = 0;
    while (cfg_accepted < target && waited < 4000) begin
      wait_raw(1);
      waited++;
    end
    if (cfg_accepted < target) fail("configuration words not accepted within 4000 cycles");
  endtask

  task automatic expect_response(logic [3:0] opcode, logic [7:0] tag, logic [7:0] address);
    expect_tag.push_back(tag);
    expect_op.push_back(opcode);
    expect_addr.push_back(address);
  endtask

  task automatic wait_response(logic [7:0] tag);
    int waited;
    waited = 0;
    while (!response_done[tag] && waited < 3000) begin
      wait_raw(1);
      waited++;
    end
    if (!response_done[tag]) fail($sformatf("no response to tag %02h within 3000 cycles", tag));
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    logic [31:0] words [$];
    logic [31:0] old_control;
    logic [31:0] old_state;
    words = '{header(OP_WRITE_REG, next_tag(), address), data};
    old_control = reg_control;
    old_state   = reg_state;
    send_words(words);
    case (address)
      REG_CONTROL: reg_control = data & 32'h7;
      REG_STATE:   reg_state   = data & 32'h3F;
      REG_ALIGN:   reg_align   = data & 32'hFF;
      REG_NCO0:    reg_nco0    = data & 32'hFF_FFFF;
      REG_LMS:     reg_lms     = data & 32'h7F;
      default: ;
    endcase
    if (address == REG_CONTROL && reg_control[0] != old_control[0]) add_switch_event(reg_control[0]);
    if (address == REG_NCO0 && data[23:0] != cur_freq) add_freq_event(data[23:0]);
    if (address == REG_STATE && reg_state != old_state) begin
      add_coef_event($sformatf("STATE write %0d", reg_state),
                     store_valid[reg_state[5:0]] ? set_to_coef(store_word[reg_state[5:0]]) : '0);
    end
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] data);
    logic [31:0] words [$];
    logic [7:0]  tag;
    tag   = next_tag();
    words = '{header(OP_READ_REG, tag, address)};
    expect_response(OP_READ_REG, tag, address);
    send_words(words);
    wait_response(tag);
    data = response_data[tag][0];
  endtask

  task automatic check_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic write_set(logic [5:0] state, set_t set);
    logic [31:0] words [$];
    words = '{header(OP_WRITE_SET, next_tag(), 8'(state))};
    for (int w = 0; w < 8; w++) words.push_back(set[32 * w +: 32]);
    send_words(words);
    store_word[state]  = set;
    store_known[state] = 1'b1;
    store_valid[state] = 1'b1;
    if (state == reg_state[5:0]) add_coef_event($sformatf("WRITE_SET to state %0d", state), set_to_coef(set));
  endtask

  task automatic read_set(logic [5:0] state, output set_t set);
    logic [31:0] words [$];
    logic [7:0]  tag;
    tag   = next_tag();
    words = '{header(OP_READ_SET, tag, 8'(state))};
    expect_response(OP_READ_SET, tag, 8'(state));
    send_words(words);
    wait_response(tag);
    for (int w = 0; w < 8; w++) set[32 * w +: 32] = response_data[tag][w];
  endtask

  task automatic check_set(logic [5:0] state);
    set_t set;
    read_set(state, set);
    if (store_known[state] && set !== store_word[state]) begin
      fail($sformatf("READ_SET %0d returned %h, expected %h", state, set, store_word[state]));
    end
  endtask

  task automatic command(logic [7:0] bits);
    logic [31:0] words [$];
    words = '{header(OP_COMMAND, next_tag(), bits)};
    send_words(words);
  endtask

  // Packets queued without waiting follow each other one word a cycle
  function automatic void queue_words(logic [31:0] words [$]);
    foreach (words[w]) cfg_queue.push_back({w == words.size() - 1, words[w]});
    cfg_pushed += words.size();
  endfunction

  task automatic wait_accepted();
    int waited;
    waited = 0;
    while (cfg_accepted < cfg_pushed && waited < 4000) begin
      wait_raw(1);
      waited++;
    end
    if (cfg_accepted < cfg_pushed) fail("queued configuration words not accepted within 4000 cycles");
  endtask

  // Every tick from the first on carries a configuration word
  function automatic void check_back_to_back(int first, int count, string name);
    for (int t = first; t < first + count; t++) begin
      if (t >= MAX_TICKS || !log_cfg[t]) begin
        fail($sformatf("%s: no configuration word in cycle %0d of %0d..%0d", name, t, first, first + count - 1));
        return;
      end
    end
  endfunction

  function automatic set_t random_set(int magnitude);
    set_t set;
    set = '0;
    for (int index = 0; index < 6; index++) begin
      set[20 * index +: 20] = 20'(random_range(-magnitude, magnitude));
    end
    return set;
  endfunction

  // ------------------------------------------------------------------
  // Scenario helpers: passes
  // ------------------------------------------------------------------

  // Check the set stored by the latest pass against the identification model
  task automatic check_pass(set_t base, logic [31:0] gain, int first, int last, string name);
    set_t stored;
    int   start;
    read_set(reg_state[5:0], stored);
    start = find_window(stored, base, gain, first, last);
    if (start < 0) begin
      fail($sformatf("%s: stored set %h matches no capture window in cycles %0d..%0d", name, stored,
                     first, last));
      found_window = -1;
      if ($test$plusargs("dump")) dump_capture(first, last, base, stored, gain);
    end else begin
      $display("[%0t] %s: capture window at cycle %0d reproduces the stored set", $time, name, start);
    end
    store_word[reg_state[5:0]]  = stored;
    store_known[reg_state[5:0]] = 1'b1;
    store_valid[reg_state[5:0]] = 1'b1;
  endtask

  // Wait for a pass to change the output, with a limit in cycles
  task automatic wait_apply(int limit, output bit seen);
    int seen_before;
    int waited;
    seen_before = applies_seen;
    waited = 0;
    while (applies_seen == seen_before && waited < limit) begin
      wait_ticks(1);
      waited++;
    end
    seen = applies_seen != seen_before;
  endtask

  // ------------------------------------------------------------------
  // Scenario helpers: reset and clocks
  // ------------------------------------------------------------------

  task automatic active_posedge();
    case (tick_source)
      SOURCE_BB:   @(posedge clk_bb);
      SOURCE_SCAN: @(posedge scan_clk);
      default:     @(posedge clk_rf);
    endcase
  endtask

  task automatic check_reset_ports(string when);
    if (s_tx_tready !== 1'b0 || s_obs_tready !== 1'b0 || m_dac_tvalid !== 1'b0 || m_sts_tvalid !== 1'b0) begin
      fail($sformatf("%s: s_tx_tready %b s_obs_tready %b m_dac_tvalid %b m_sts_tvalid %b", when, s_tx_tready,
                     s_obs_tready, m_dac_tvalid, m_sts_tvalid));
    end
  endtask

  // rst_n is asserted and released between the rising edge and the bench's falling edge
  task automatic assert_reset(real offset);
    active_posedge();
    #(offset);
    rst_n      = 1'b0;
    reset_seen = 1'b1;
    #0.002;
    check_reset_ports("right after rst_n fell");
    new_epoch();
  endtask

  task automatic release_reset(real offset);
    active_posedge();
    #(offset);
    rst_n = 1'b1;
  endtask

  // Select a source under traffic; the bench follows once all four handshakes are quiet
  task automatic switch_source(bit select);
    int waited;
    clk_sel = select;
    waited  = 0;
    while (!(s_tx_tready === 1'b0 && s_obs_tready === 1'b0 && m_dac_tvalid === 1'b0 && m_sts_tvalid === 1'b0)
           && waited < 400) begin
      wait_raw(1);
      waited++;
    end
    if (waited >= 400) fail("ports never went quiet after clk_sel changed");
    tick_source = select ? SOURCE_BB : SOURCE_RF;
    wait_run(400);
  endtask

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  int figure_samples;
  int figure_identify;
  int figure_latency;

  function automatic int latency_over(int first, int last);
    int latency;
    latency = 0;
    for (int m = first; m <= last && m < n_out; m++) begin
      if (out_tick[m] - in_tick[m] > latency) latency = out_tick[m] - in_tick[m];
    end
    return latency;
  endfunction

  // ------------------------------------------------------------------
  // Start of every run
  // ------------------------------------------------------------------

  task automatic start_run(int source, bit select, bit test);
    tick_source   = source;
    clk_sel       = select;
    test_mode     = test;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    rst_n         = 1'b1;
    s_tx_tvalid   = 1'b0;
    s_tx_tdata    = 32'h0;
    s_obs_tvalid  = 1'b0;
    s_obs_tdata   = 32'h0;
    s_obs_tuser   = 1'b0;
    s_obs_tlast   = 1'b0;
    m_dac_tready  = 1'b0;
    m_sts_tready  = 1'b0;
    #0.3;
    rst_n         = 1'b0;
    reset_applied = 1'b1;
    new_epoch();
    wait_raw(12);
    release_reset(0.15);
    wait_run(200);
  endtask

  // End of a run: with the input stopped, exactly the last 35 samples stay inside
  task automatic finish_run();
    tx_enable  = 1'b0;
    dac_policy = READY_ALWAYS;
    wait_raw(80);
    settle_checker(4000);
    if (n_out != n_in - PIPE_STAGES) begin
      fail($sformatf("%0d samples in, %0d out after the input stopped; %0d expected out", n_in, n_out,
                     n_in - PIPE_STAGES));
    end
    if (m_dac_tvalid !== 1'b0) fail("m_dac_tvalid high with the pipeline holding only its last 35 samples");
  endtask

  // With the select fixed, the other source is stopped once the core runs, to save simulation time
  task automatic stop_other_source();
    if (tick_source == SOURCE_RF) bb_running = 1'b0;
    if (tick_source == SOURCE_BB) rf_running = 1'b0;
  endtask

  // Stream a few hundred samples, then let the checker catch up
  task automatic drain(int count);
    wait_ticks(count);
    settle_checker(4000);
  endtask

  function automatic void default_agents();
    tx_enable         = 1'b0;
    tx_gap_percent    = 0;
    dac_policy        = READY_ALWAYS;
    dac_ready_percent = 70;
    dac_max_stall     = 12;
    obs_enable        = 1'b1;
    obs_delay         = 8;
    obs_gap_period    = 0;
    obs_gap_phase     = 0;
    cfg_mix_percent   = 0;
    sts_policy        = READY_ALWAYS;
    sts_ready_percent = 60;
  endfunction

  // Common setup: subband, alignment, gain and a trained set for state 1
  task automatic configure(bit correct, bit identify, bit track);
    write_reg(REG_NCO0, 32'(SUBBAND_FREQ));
    write_reg(REG_ALIGN, 32'(obs_delay));
    write_reg(REG_GAIN, INVERSE_GAIN);
    write_reg(REG_LMS, lms_value);
    write_set(6'd1, random_set(30000));
    write_reg(REG_STATE, 32'd1);
    write_reg(REG_CONTROL, {29'h0, track, identify, correct});
  endtask

  // One change at a time while the stream runs, so each switch point is found alone
  task automatic configure_live(bit correct);
    write_reg(REG_ALIGN, 32'(obs_delay));
    write_reg(REG_GAIN, INVERSE_GAIN);
    write_reg(REG_LMS, lms_value);
    write_reg(REG_NCO0, 32'(SUBBAND_FREQ));
    settle_checker(4000);
    write_reg(REG_CONTROL, {31'h0, correct});
    settle_checker(4000);
  endtask

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    bit   seen;
    int   first;
    int   steady_from;
    int   steady_ticks;
    int   steady_count;
    set_t base;
    lms_value = 32'h74;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(100);

    // Throughput and latency over a steady stretch
    steady_from  = epoch_tick;
    steady_count = n_out;
    wait_ticks(600);
    steady_ticks   = epoch_tick - steady_from;
    figure_samples = ((n_out - steady_count) * 1000) / steady_ticks;
    figure_latency = latency_over(steady_count, n_out - 1);
    if (figure_samples != 1000) fail($sformatf("%0d samples per 1000 cycles at full rate", figure_samples));
    if (figure_latency != 37) fail($sformatf("port-to-port latency %0d cycles, 37 specified", figure_latency));

    // Identification with an observation gap every period, so a window can only start in a known place
    base           = store_word[1];
    obs_gap_period = int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 24;
    obs_gap_phase  = (epoch_tick + 2) % obs_gap_period;
    first          = epoch_tick;
    apply_watch    = 1'b1;
    write_reg(REG_CONTROL, 32'h3);
    wait_apply(6000, seen);
    if (!seen) fail("no pass changed the output within 6000 cycles of identification");
    else begin
      check_pass(base, INVERSE_GAIN, first, resolved_tick, "first pass");
      if (found_window >= 0) begin
        figure_identify = resolved_tick - found_window;
        if (figure_identify != IDENTIFY_CYCLES) begin
          fail($sformatf("pass took %0d cycles from its first captured sample, %0d expected", figure_identify,
                         IDENTIFY_CYCLES));
        end
      end
    end
    wait_ticks(200);
    write_reg(REG_CONTROL, 32'h1);
    apply_watch = 1'b0;
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: wide carrier against the reference model
  // ------------------------------------------------------------------

  logic [255:0] vector_buffer [CAPTURE_LEN + 1];

  // $readmemh reports neither a missing file nor a short one, so each file is read over two
  // opposite fillers. A line that the file holds reads the same both times.
  task automatic read_vectors(string name, int count, output logic [255:0] values [$]);
    logic [255:0] zero_filled [CAPTURE_LEN + 1];
    string        path;
    path = {WIDE_CASE, "_", name, ".hex"};
    values.delete();
    for (int n = 0; n <= CAPTURE_LEN; n++) vector_buffer[n] = '0;
    $readmemh(path, vector_buffer);
    zero_filled = vector_buffer;
    for (int n = 0; n <= CAPTURE_LEN; n++) vector_buffer[n] = '1;
    $readmemh(path, vector_buffer);
    for (int n = 0; n < count; n++) begin
      if (vector_buffer[n] !== zero_filled[n]) begin
        fail($sformatf("%s is missing or holds %0d values, %0d expected", path, n, count));
        return;
      end
      values.push_back(vector_buffer[n]);
    end
    if (vector_buffer[count] === zero_filled[count]) fail($sformatf("%s holds more than %0d values", path, count));
  endtask

  task automatic load_wide_case();
    logic [255:0] values [$];
    read_vectors("input", WIDE_PERIOD, values);
    foreach (values[n]) wide_input[n] = values[n][31:0];
    read_vectors("dac", WIDE_PERIOD, values);
    foreach (values[n]) wide_dac[n] = values[n][31:0];
    read_vectors("obs", WIDE_PERIOD, values);
    foreach (values[n]) wide_obs[n] = values[n][31:0];
    read_vectors("config", 7, values);
    foreach (values[n]) wide_config[n] = values[n];
    read_vectors("expected", WIDE_PERIOD, values);
    foreach (values[n]) wide_expected[n] = values[n];
    read_vectors("capture", CAPTURE_LEN, values);
    foreach (values[n]) wide_capture[n] = values[n][103:0];
    read_vectors("decimated", 2 * DECIM_LEN, values);
    foreach (values[n]) wide_decimated[n] = values[n][63:0];
    read_vectors("increment", 6, values);
    foreach (values[n]) wide_increment[n] = values[n][23:0];
  endtask

  // The model's pass of a window that starts on a period, against the bench's own pass of the
  // window that the design took
  task automatic compare_wide_pass(int start);
    int          sample;
    int          misses;
    logic [31:0] estimate;
    sample = log_dac[start] - int'(reg_align[7:0]);
    if (sample % WIDE_PERIOD != 0) begin
      fail($sformatf("wide pass: the window starts at sample %0d, off the period by %0d", sample,
                     sample % WIDE_PERIOD));
      return;
    end
    misses = 0;
    for (int n = 0; n < CAPTURE_LEN; n++) begin
      if (pass_capture[n] !== wide_capture[n]) begin
        misses++;
        if (misses <= 4) fail($sformatf("wide pass: capture word %0d is %h, the model's %h", n, pass_capture[n],
                                        wide_capture[n]));
      end
    end
    for (int n = 0; n < 2 * DECIM_LEN; n++) begin
      if (pass_words[n] !== wide_decimated[n]) begin
        misses++;
        if (misses <= 8) fail($sformatf("wide pass: decimated word %0d is %h, the model's %h", n, pass_words[n],
                                        wide_decimated[n]));
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (24'(pass_delta[index]) !== wide_increment[index]) begin
        misses++;
        fail($sformatf("wide pass: increment %0d is %h, the model's %h", index, 24'(pass_delta[index]),
                       wide_increment[index]));
      end
    end
    if (!gain_estimate(capture_xi, capture_xq, capture_yi, capture_yq, estimate) ||
        estimate !== wide_config[5][31:0]) begin
      misses++;
      fail($sformatf("wide pass: loop gain estimate %08h, the model's %08h", estimate, wide_config[5][31:0]));
    end
    if (store_word[reg_state[5:0]] !== wide_expected[0]) begin
      misses++;
      fail($sformatf("wide pass: stored set %h, the model's %h", store_word[reg_state[5:0]], wide_expected[0]));
    end
    if (misses == 0) begin
      $display("[%0t] wide pass: 512 capture words, 256 decimated words, 6 increments and the set match the model",
               $time);
    end
  endtask

  task automatic run_wide();
    bit          seen;
    int          first;
    int          gap;
    int          target;
    int          high;
    int          low;
    logic [31:0] control;
    logic [31:0] status;
    load_wide_case();
    signal_style = STYLE_WIDE;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();

    // The case's settings before the first sample, so that sample n mixes at phase n*F
    control = wide_config[4][31:0] & 32'h5;
    write_reg(REG_NCO0, wide_config[1][31:0]);
    write_reg(REG_ALIGN, 32'(obs_delay));
    write_reg(REG_GAIN, wide_config[3][31:0]);
    write_reg(REG_LMS, wide_config[2][31:0]);
    if (wide_config[6][0]) write_set(6'd1, wide_config[0]);
    write_reg(REG_STATE, 32'd1);
    write_reg(REG_CONTROL, control);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(4 * WIDE_PERIOD);

    // Gaps ten periods apart. At full rate a window after a gap at tick g starts on sample
    // g + 65 + n_out - epoch_tick, so a gap at epoch_tick - n_out - 1 modulo 64 starts every
    // window on a period, as the model's words are of such a window.
    obs_gap_period = 10 * WIDE_PERIOD;
    target         = epoch_tick - n_out - 1;
    gap            = epoch_tick + 20;
    gap           += ((target - gap) % WIDE_PERIOD + WIDE_PERIOD) % WIDE_PERIOD;
    obs_gap_phase  = gap % obs_gap_period;
    first          = epoch_tick;
    apply_watch    = 1'b1;
    write_reg(REG_CONTROL, control | 32'h2);
    wait_apply(6000, seen);
    if (!seen) fail("wide pass: no pass changed the output within 6000 cycles of identification");
    else begin
      check_pass(wide_config[6][0] ? wide_config[0] : '0, wide_config[3][31:0], first, resolved_tick, "wide pass");
      if (found_window >= 0) compare_wide_pass(found_window);
    end
    wait_ticks(200);
    write_reg(REG_CONTROL, control);
    apply_watch = 1'b0;
    if (control[2]) check_reg(REG_GAIN_EST, wide_config[5][31:0]);

    // The design's output against the model's, from the model's steady state up to the first
    // output that the new set reaches through the low-pass
    for (int m = 4 * WIDE_PERIOD; m < last_apply_sample - 11; m++) begin
      if (y_out[m] !== wide_dac[m % WIDE_PERIOD]) begin
        fail($sformatf("wide run: output sample %0d is %08h, the model's %08h", m, y_out[m],
                       wide_dac[m % WIDE_PERIOD]));
        break;
      end
    end
    drain(100);

    // The captures taken while the first pass ran are analysed and discarded in turn, so the
    // next request waits until the capture banks and the pass are idle
    status = 32'h1;
    for (int poll = 0; poll < 40 && status[2:0] != 3'b000; poll++) begin
      wait_ticks(200);
      read_reg(REG_STATUS, status);
    end
    if (status[2:0] != 3'b000) fail($sformatf("wide run: identification still busy, STATUS %08h", status));

    // An error at the rails on the subband's frequency drives the analysis filter into both
    // clamps, where an inverted sample meets a negative tap. The inverse gain of 2 clamps the
    // error whatever the input.
    obs_rails      = 1'b1;
    obs_gap_period = 0;
    write_reg(REG_GAIN, 32'h0000_7FFF);
    write_reg(REG_CONTROL, 32'h1);
    drain(100);
    requested_pass("wide run, error at the rails", 32'h0000_7FFF);
    high = 0;
    low  = 0;
    for (int k = 0; k < DECIM_LEN; k++) begin
      for (int rail = 2; rail < 4; rail++) begin
        if (pass_words[2 * k + 1][16 * rail +: 16] == 16'h7FFF) high++;
        if (pass_words[2 * k + 1][16 * rail +: 16] == 16'h8000) low++;
      end
    end
    $display("[%0t] wide run: %0d decimated errors at 7fff and %0d at 8000", $time, high, low);
    if (high == 0 || low == 0) fail("wide run: the error at the rails left a clamp of the analysis filter unused");
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Pass helpers
  // ------------------------------------------------------------------

  // Request one capture and check the pass it leads to
  task automatic requested_pass(string name, logic [31:0] gain);
    bit   seen;
    int   first;
    set_t base;
    base        = store_valid[reg_state[5:0]] ? store_word[reg_state[5:0]] : '0;
    first       = epoch_tick;
    apply_watch = 1'b1;
    command(8'h02);
    wait_apply(5000, seen);
    if (!seen) fail($sformatf("%s: requested pass did not change the output within 5000 cycles", name));
    else check_pass(base, gain, first, resolved_tick, name);
    apply_watch = 1'b0;
  endtask

  // Every output of the last stretch equals its input
  task automatic check_passthrough(int first, string name);
    settle_checker(4000);
    for (int m = first; m < n_checked; m++) begin
      if (y_out[m] !== x_in[m]) begin
        fail($sformatf("%s: output sample %0d is %08h, input %08h", name, m, y_out[m], x_in[m]));
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run: mode B
  // ------------------------------------------------------------------

  task automatic run_mode_b();
    start_run(SOURCE_BB, 1'b1, 1'b0);
    stop_other_source();
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(100);
    tx_enable = 1'b1;
    drain(150);

    // Back-pressure and a coefficient change
    dac_policy     = READY_RANDOM;
    tx_gap_percent = 20;
    write_set(6'd1, random_set(40000));
    drain(150);

    // One pass at full rate
    dac_policy     = READY_ALWAYS;
    tx_gap_percent = 0;
    requested_pass("mode B pass", INVERSE_GAIN);
    check_reg(REG_PASSES, 32'h0000_0001);
    drain(150);
  endtask

  // ------------------------------------------------------------------
  // Run: back-pressure
  // ------------------------------------------------------------------

  task automatic run_backpressure();
    set_t set;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(100);
    tx_enable = 1'b1;

    // Random ready on the converter, gaps on the input
    dac_policy        = READY_RANDOM;
    dac_ready_percent = 40;
    dac_max_stall     = 1000;
    tx_gap_percent    = 25;
    drain(300);

    // Converter that waits for TVALID, and a coefficient change under it with every weight at
    // its largest value, which only the saturation of the actuator's rounding can hold
    dac_policy = READY_WAIT;
    set        = '0;
    for (int index = 0; index < 6; index++) set[20 * index +: 20] = 20'h7_FFFF;
    write_set(6'd1, set);
    drain(200);

    // A long stall fills the pipeline; the input must stop
    dac_policy = READY_LOW;
    wait_ticks(80);
    if (s_tx_tready !== 1'b0) fail("s_tx_tready still high after 80 cycles without m_dac_tready");
    if (n_in - n_out > PIPE_STAGES + 4) begin
      fail($sformatf("%0d samples inside the design with the converter stopped", n_in - n_out));
    end
    dac_policy = READY_RANDOM;

    // Readback with back-pressure on the status stream
    sts_policy        = READY_RANDOM;
    sts_ready_percent = 30;
    for (int r = 0; r < 4; r++) begin
      check_set(6'd1);
      check_reg(REG_NCO0, reg_nco0);
    end
    sts_policy = READY_WAIT;
    check_set(6'd1);
    check_reg(REG_ID, ID_VALUE);
    sts_policy = READY_ALWAYS;
    drain(150);
  endtask

  // ------------------------------------------------------------------
  // Run: configuration packets and readback
  // ------------------------------------------------------------------

  task automatic send_bad(logic [31:0] words [$], string name);
    logic [31:0] status;
    send_words(words);
    read_reg(REG_STATUS, status);
    if (status[9] !== 1'b1) fail($sformatf("%s: STATUS.packet_error not set (STATUS %08h)", name, status));
    command(8'h04);
    read_reg(REG_STATUS, status);
    if (status[9:8] !== 2'b00) fail($sformatf("%s: sticky flags not cleared (STATUS %08h)", name, status));
  endtask

  task automatic run_config();
    logic [31:0] words [$];
    logic [7:0]  tags [$];
    logic [31:0] status;
    set_t        set;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    cfg_mix_percent = 40;

    // Reset values
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CONTROL, 32'h0);
    check_reg(REG_STATE, 32'h0);
    check_reg(REG_ALIGN, 32'h0);
    check_reg(REG_NCO0, 32'h0);
    check_reg(REG_NCO1, 32'h0);
    check_reg(REG_LMS, 32'h74);
    check_reg(REG_GAIN, 32'h4000);
    check_reg(REG_STATUS, 32'h0);
    check_reg(REG_PASSES, 32'h0);
    check_reg(REG_GAIN_EST, 32'h4000);

    // Every writable register, with bits outside each field set
    write_reg(REG_ALIGN, 32'hFFFF_FF2A);
    check_reg(REG_ALIGN, 32'h2A);
    write_reg(REG_NCO0, 32'hFFAB_CDEF);
    check_reg(REG_NCO0, 32'hAB_CDEF);
    write_reg(REG_NCO1, 32'h0012_3456);
    check_reg(REG_NCO1, 32'h0);
    write_reg(REG_LMS, 32'hFFFF_FF35);
    check_reg(REG_LMS, 32'h35);
    write_reg(REG_GAIN, 32'h8001_7FFF);
    check_reg(REG_GAIN, 32'h8001_7FFF);
    check_reg(REG_GAIN_EST, 32'h8001_7FFF);
    write_reg(REG_CONTROL, 32'hFFFF_FFF8);
    check_reg(REG_CONTROL, 32'h0);
    write_reg(REG_STATE, 32'hFFFF_FFC0);
    check_reg(REG_STATE, 32'h0);

    // Read-only and unknown addresses
    write_reg(REG_ID, 32'h0);
    check_reg(REG_ID, ID_VALUE);
    write_reg(REG_PASSES, 32'hFFFF_FFFF);
    check_reg(REG_PASSES, 32'h0);
    write_reg(8'h0B, 32'hFFFF_FFFF);
    check_reg(8'h0B, 32'h0);
    write_reg(8'hFF, 32'hFFFF_FFFF);
    check_reg(8'hFF, 32'h0);
    check_reg(8'h80, 32'h0);
    write_reg(REG_ALIGN, 32'h8);
    write_reg(REG_LMS, 32'h74);
    write_reg(REG_GAIN, INVERSE_GAIN);

    // Sets: first, last and a middle state, read back without streaming
    for (int s = 0; s < 3; s++) begin
      set = random_set(524287);
      set[255:240] = 16'h0;
      write_set((s == 0) ? 6'd0 : (s == 1) ? 6'd63 : 6'd17, set);
    end
    check_set(6'd0);
    check_set(6'd63);
    check_set(6'd17);

    // Wrong lengths and unknown opcodes are dropped and flagged
    send_bad('{header(OP_WRITE_REG, next_tag(), REG_ALIGN)}, "WRITE_REG without data");
    send_bad('{header(OP_WRITE_REG, next_tag(), REG_ALIGN), 32'h11, 32'h12}, "WRITE_REG with two words");
    check_reg(REG_ALIGN, 32'h8);
    send_bad('{header(OP_READ_REG, next_tag(), REG_ID), 32'h0}, "READ_REG with data");
    words = '{header(OP_WRITE_SET, next_tag(), 8'd17)};
    for (int w = 0; w < 7; w++) words.push_back(32'hDEAD_0000 + 32'(w));
    send_bad(words, "WRITE_SET with seven words");
    words.push_back(32'hDEAD_0007);
    words.push_back(32'hDEAD_0008);
    send_bad(words, "WRITE_SET with nine words");
    check_set(6'd17);
    send_bad('{header(OP_READ_SET, next_tag(), 8'd17), 32'h0}, "READ_SET with data");
    send_bad('{header(OP_COMMAND, next_tag(), 8'h02), 32'h0}, "COMMAND with data");
    send_bad('{header(4'd0, next_tag(), 8'h0)}, "opcode 0");
    send_bad('{header(4'd6, next_tag(), 8'h0), 32'h0}, "opcode 6");
    send_bad('{header(4'd15, next_tag(), REG_ALIGN), 32'h55}, "opcode 15");
    check_reg(REG_ALIGN, 32'h8);
    check_reg(REG_PASSES, 32'h0);

    // Status FIFO overflow: 7 short responses fill 14 words, a READ_SET no longer fits,
    // a short one fills the FIFO exactly and the next is dropped
    sts_policy = READY_LOW;
    tags.delete();
    for (int r = 0; r < 7; r++) begin
      tags.push_back(next_tag());
      expect_response(OP_READ_REG, tags[r], REG_ALIGN);
      send_words('{header(OP_READ_REG, tags[r], REG_ALIGN)});
    end
    send_words('{header(OP_READ_SET, next_tag(), 8'd0)});
    tags.push_back(next_tag());
    expect_response(OP_READ_REG, tags[7], REG_ID);
    send_words('{header(OP_READ_REG, tags[7], REG_ID)});
    send_words('{header(OP_READ_REG, next_tag(), REG_ID)});
    wait_raw(40);
    if (m_sts_tvalid !== 1'b1) fail("m_sts_tvalid low with a full status FIFO");
    sts_policy = READY_ALWAYS;
    wait_response(tags[7]);
    if (response_data[tags[7]][0] !== ID_VALUE) fail("last response before the overflow carries the wrong data");
    wait_raw(20);
    if (expect_tag.size() != 0) fail("responses missing after the overflow");
    check_reg(REG_STATUS, 32'h0000_0100, 32'h0000_0300);
    command(8'h04);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0700);

    // Streaming with a trained state, then words inside a capture window
    tx_enable = 1'b0;
    cfg_mix_percent = 0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(100);
    tx_enable = 1'b1;
    drain(200);
    apply_watch = 1'b1;
    command(8'h02);
    wait_ticks(int'(reg_align[7:0]) + 64 + 200);
    cfg_mix_percent = 50;
    read_reg(REG_STATUS, status);
    check_reg(REG_LMS, lms_value);
    cfg_mix_percent = 0;
    apply_watch     = 1'b0;
    requested_pass("pass after a discarded window", INVERSE_GAIN);
    check_reg(REG_STATUS, 32'h0000_0400, 32'h0000_0707);
    check_reg(REG_PASSES, 32'h0001_0001, 32'hFFFF_FFFF);
    drain(200);
  endtask

  // ------------------------------------------------------------------
  // Run: reset in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_reset();
    logic [7:0] tag;
    set_t       set;
    int         opened;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    set = random_set(60000);
    write_set(6'd7, set);
    wait_raw(100);
    tx_enable         = 1'b1;
    dac_policy        = READY_RANDOM;
    dac_ready_percent = 60;
    tx_gap_percent    = 10;
    drain(150);

    // Reset with traffic on every stream; the sources keep offering throughout
    obs_enable = 1'b0;
    wait_raw(4);
    tag = next_tag();
    assert_reset(0.2);
    expect_response(OP_READ_REG, tag, REG_CONTROL);
    cfg_queue.push_back({1'b1, header(OP_READ_REG, tag, REG_CONTROL)});
    cfg_pushed++;
    wait_raw(30);
    check_reset_ports("in reset");
    release_reset(0.25);
    opened = epoch_tick;
    wait_run(200);
    opened = epoch_tick - opened;
    $display("ports open %0d cycles after rst_n rose", opened);
    if (opened < 17 || opened > 30) fail($sformatf("ports opened %0d cycles after rst_n rose", opened));
    wait_response(tag);
    if (response_data[tag][0] !== 32'h0) fail("CONTROL not at its reset value after rst_n");
    obs_enable = 1'b1;
    drain(150);
    check_passthrough(0, "after reset");

    // Second reset during a pass; afterwards nothing is pending and no set is valid
    dac_policy     = READY_ALWAYS;
    tx_gap_percent = 0;
    configure_live(1'b1);
    command(8'h02);
    wait_ticks(int'(reg_align[7:0]) + 64 + 300);
    assert_reset(0.4);
    wait_raw(8);
    check_reset_ports("in reset during a pass");
    release_reset(0.1);
    wait_run(200);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0707);
    check_reg(REG_PASSES, 32'h0);
    check_set(6'd7);
    write_reg(REG_CONTROL, 32'h1);
    settle_checker(4000);
    write_reg(REG_STATE, 32'd7);
    settle_checker(4000);
    wait_ticks(1500);
    check_passthrough(last_switch + 12, "state whose valid bit was cleared by reset");
  endtask

  // ------------------------------------------------------------------
  // Run: soft reset during a pass
  // ------------------------------------------------------------------

  task automatic run_soft_reset();
    logic [31:0] status;
    logic [31:0] passes;
    set_t        set;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(100);
    tx_enable = 1'b1;
    drain(200);

    // Soft reset after the window, while the pass is being processed
    apply_watch = 1'b1;
    command(8'h02);
    wait_ticks(int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 600);
    check_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    command(8'h01);
    read_reg(REG_STATUS, status);
    if (status[2:0] !== 3'b000) fail($sformatf("STATUS read right after the soft reset is %08h", status));
    wait_raw(20);
    read_reg(REG_STATUS, status);
    if (status[2:0] !== 3'b000) fail($sformatf("STATUS 20 cycles after the soft reset is %08h", status));

    // Identification works again right after; an update from the lost pass would fail this check
    requested_pass("pass after a soft reset", INVERSE_GAIN);
    drain(100);

    // Sixteen loads of an unchanged set once the window is full must still discard the pass
    read_reg(REG_PASSES, passes);
    set = store_word[reg_state[5:0]];
    command(8'h02);
    wait_ticks(int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 60);
    read_reg(REG_STATUS, status);
    if (status[2:1] == 2'b00) fail($sformatf("no capture bank full after the window (STATUS %08h)", status));
    for (int load = 0; load < 16; load++) write_set(reg_state[5:0], set);
    settle_checker(4000);
    wait_ticks(4000);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0007);
    check_reg(REG_PASSES, passes + 32'h0001_0000);
    check_set(reg_state[5:0]);
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: power state changes
  // ------------------------------------------------------------------

  task automatic run_power_state();
    int          first;
    int          start;
    set_t        set;
    logic [31:0] estimate;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    configure(1'b1, 1'b0, 1'b1);
    set = random_set(40000);
    write_set(6'd2, set);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(100);

    // While idle: an untrained state loads zero coefficients
    write_reg(REG_STATE, 32'd5);
    drain(100);
    check_passthrough(last_switch + 12, "untrained state");
    write_reg(REG_STATE, 32'd1);
    drain(100);

    // During a pass: the new state's set acts at once and the pass is discarded
    check_reg(REG_GAIN_EST, INVERSE_GAIN);
    apply_watch = 1'b1;
    first       = epoch_tick;
    command(8'h02);
    wait_ticks(int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 300);
    write_reg(REG_STATE, 32'd2);
    settle_checker(4000);

    // The finished capture still gives the loop gain estimate
    read_reg(REG_GAIN_EST, estimate);
    start = find_gain_window(estimate, first, epoch_tick - CAPTURE_LEN);
    if (start < 0) fail($sformatf("GAIN_EST %08h matches the estimate of no capture window", estimate));
    check_set(6'd2);
    apply_watch = 1'b0;

    // A pass in the new state trains its own set, with the estimated gain; an update from the
    // discarded pass would fail this check
    requested_pass("pass in state 2", estimate);
    check_reg(REG_PASSES, 32'h0001_0001);
    check_set(6'd1);
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: state slots
  // ------------------------------------------------------------------

  // Every slot holds a known set, so a pass that writes the wrong slot is seen
  task automatic check_all_sets(string when);
    set_t set;
    for (int s = 0; s < 64; s++) begin
      read_set(6'(s), set);
      if (set !== store_word[s]) fail($sformatf("%s: READ_SET %0d returned %h, expected %h", when, s, set,
                                                store_word[s]));
    end
  endtask

  // Two passes back to back use both capture and decimated banks
  task automatic state_passes(logic [5:0] state);
    write_reg(REG_STATE, 32'(state));
    drain(100);
    requested_pass($sformatf("state %0d, first pass", state), INVERSE_GAIN);
    requested_pass($sformatf("state %0d, second pass", state), INVERSE_GAIN);
    drain(100);
    check_all_sets($sformatf("after the passes in state %0d", state));
  endtask

  // A STATE change near the end of a pass, swept over the cycles around the store. The pass must
  // be counted once in PASSES, as applied or as discarded, whichever cycle the change meets.
  task automatic state_change_sweep();
    int          sent;
    int          state_delay;
    int          pass_delay;
    int          target;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [5:0]  state;

    // Output delay of a STATE change and of a pass, both from the cycle their packet is sent
    sent = epoch_tick;
    write_reg(REG_STATE, 32'd45);
    settle_checker(4000);
    state_delay = out_tick[(last_switch >= 11) ? last_switch - 11 : 0] - sent;
    sent = epoch_tick;
    requested_pass("state 45, timing pass", INVERSE_GAIN);
    pass_delay = resolved_tick - sent;
    $display("[%0t] STATE change seen after %0d cycles, pass after %0d", $time, state_delay, pass_delay);

    // Correction off, so the output stays the input whichever set is loaded
    write_reg(REG_CONTROL, 32'h0);
    drain(100);
    state = 6'd45;
    for (int offset = -5; offset <= 5; offset++) begin
      read_reg(REG_PASSES, count_before);
      wait_ticks(50);
      sent   = epoch_tick;
      target = sent + pass_delay - state_delay + offset;
      command(8'h02);
      while (epoch_tick < target) wait_ticks(1);
      state = (state == 6'd45) ? 6'd44 : 6'd45;
      write_reg(REG_STATE, 32'(state));
      wait_ticks(pass_delay + 200 - (epoch_tick - sent));
      read_reg(REG_PASSES, count_after);
      $display("[%0t] STATE change at offset %0d: PASSES %08h", $time, offset, count_after);
      if (count_after[15:0] + count_after[31:16] != count_before[15:0] + count_before[31:16] + 16'd1) begin
        fail($sformatf("STATE change %0d cycles from the pass end: PASSES %08h before, %08h after", offset,
                       count_before, count_after));
      end
    end
    drain(100);
  endtask

  task automatic run_state_slots();
    logic [31:0] passes;
    lms_value = 32'h74;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    configure(1'b1, 1'b0, 1'b0);
    for (int s = 0; s < 64; s++) begin
      if (s != 1) write_set(6'(s), random_set(30000));
    end

    // Full-scale input and near full-scale coefficients drive the basis terms to their widest
    signal_style = STYLE_NOISE;
    write_set(6'd1, random_set(500000));
    wait_raw(60);
    tx_enable = 1'b1;
    drain(100);
    wait_ticks(6000);
    drain(100);
    signal_style = STYLE_TONES;
    check_all_sets("before identification");

    // Passes in states above 7 and above 15
    state_passes(6'd27);
    write_reg(REG_LMS, 32'h00);
    state_passes(6'd44);
    read_reg(REG_PASSES, passes);
    if (passes !== 32'h0000_0004) fail($sformatf("PASSES reads %08h after four applied passes", passes));
    state_change_sweep();
  endtask

  // ------------------------------------------------------------------
  // Run: scan clock in test mode
  // ------------------------------------------------------------------

  task automatic run_scan_clock();
    int    first_count;
    int    first_tick;
    start_run(SOURCE_SCAN, 1'b0, 1'b1);
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(60);
    tx_enable = 1'b1;
    check_reg(REG_CONTROL, 32'h1);
    check_reg(REG_STATE, 32'h1);
    check_set(6'd1);
    drain(100);

    // One output per scan_clk cycle at full rate, while clk_rf and clk_bb keep running
    first_count = n_out;
    first_tick  = epoch_tick;
    wait_ticks(100);
    if (n_out - first_count != epoch_tick - first_tick) begin
      fail($sformatf("%0d outputs in %0d scan_clk cycles", n_out - first_count, epoch_tick - first_tick));
    end
    rf_running = 1'b0;
    bb_running = 1'b0;
    write_set(6'd1, random_set(30000));
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: clock source switch under traffic
  // ------------------------------------------------------------------

  task automatic run_clock_switch();
    start_run(SOURCE_RF, 1'b0, 1'b0);
    tx_enable = 1'b0;
    configure(1'b1, 1'b0, 1'b0);
    wait_raw(100);
    tx_enable         = 1'b1;
    tx_gap_percent    = 10;
    dac_policy        = READY_RANDOM;
    dac_ready_percent = 60;
    dac_max_stall     = 6;
    sts_policy        = READY_RANDOM;
    sts_ready_percent = 50;
    drain(200);

    // Each switch with a readback in flight
    for (int turn = 0; turn < 3; turn++) begin
      fork
        check_set(6'd1);
        begin
          wait_raw(random_range(0, 12));
          switch_source(turn % 2 == 0);
        end
      join
      wait_ticks(150);
      check_reg(REG_NCO0, reg_nco0);
    end
    dac_policy = READY_ALWAYS;
    drain(150);
  endtask

  // ------------------------------------------------------------------
  // Run: output clamp flag
  // ------------------------------------------------------------------

  // Cubic weight of the clamp run, 0.5 in code / 2^13. At this weight a lone sample can land
  // exactly on each rail, and one code further out is clamped.
  localparam int SPIKE_WEIGHT = 4103;
  localparam int STATUS_CLIPPED = 11;

  int          edge_high;
  int          edge_low;
  int          last_spike;
  int          reads_judged;

  // Single-word packets sent one a cycle, with the bit 11 that each read must return (-1 for a command)
  logic [31:0] plan_words    [$];
  int          plan_expected [$];

  function automatic set_t spike_set();
    set_t set;
    set        = '0;
    set[19:0]  = 20'(SPIKE_WEIGHT * 16);
    return set;
  endfunction

  // Final sum of a lone sample on I
  function automatic longint spike_sum(int amplitude);
    int phi [6];
    int ci;
    int cq;
    int fi;
    int fq;
    int ui;
    int uq;
    int vi;
    int vq;
    int lane_i [23];
    int lane_q [23];
    int zi;
    int zq;
    basis_terms(amplitude, 0, ci, cq, fi, fq);
    phi[0] = ci;
    phi[1] = cq;
    phi[2] = fi;
    phi[3] = fq;
    phi[4] = 0;
    phi[5] = 0;
    weight(set_to_coef(spike_set()), phi, ui, uq);
    mix_down(ui, uq, 24'h0, vi, vq);
    for (int k = 0; k < 23; k++) begin
      lane_i[k] = (k == 11) ? vi : 0;
      lane_q[k] = (k == 11) ? vq : 0;
    end
    correction(24'h0, lane_i, lane_q, zi, zq);
    return longint'(amplitude) + zi;
  endfunction

  // Amplitudes that reach each rail exactly
  function automatic void find_edges();
    edge_high = 0;
    edge_low  = 0;
    for (int amplitude = 16384; amplitude < 32767 && edge_high == 0; amplitude++) begin
      if (spike_sum(amplitude) == 32767 && spike_sum(amplitude + 1) == 32768) edge_high = amplitude;
    end
    for (int amplitude = -16384; amplitude > -32768 && edge_low == 0; amplitude--) begin
      if (spike_sum(amplitude) == -32768 && spike_sum(amplitude - 1) == -32769) edge_low = amplitude;
    end
    if (edge_high == 0 || edge_low == 0) fail("no amplitude puts a lone sample exactly on both rails");
    $display("lone samples of %0d and %0d sum to 32767 and -32768", edge_high, edge_low);
  endfunction

  // Lone sample on a rail, or one code past it
  function automatic logic [31:0] rail_word(logic [3:0] rail, bit past);
    case (rail)
      CLAMP_I_HIGH: return pack_iq(edge_high + int'(past), 0);
      CLAMP_I_LOW:  return pack_iq(edge_low - int'(past), 0);
      CLAMP_Q_HIGH: return pack_iq(0, edge_high + int'(past));
      default:      return pack_iq(0, edge_low - int'(past));
    endcase
  endfunction

  function automatic bit on_rail(logic [3:0] rail, logic [31:0] word);
    case (rail)
      CLAMP_I_HIGH: return rail_i(word) == 32767;
      CLAMP_I_LOW:  return rail_i(word) == -32768;
      CLAMP_Q_HIGH: return rail_q(word) == 32767;
      default:      return rail_q(word) == -32768;
    endcase
  endfunction

  function automatic string rail_name(logic [3:0] rail);
    case (rail)
      CLAMP_I_HIGH: return "I high";
      CLAMP_I_LOW:  return "I low";
      CLAMP_Q_HIGH: return "Q high";
      default:      return "Q low";
    endcase
  endfunction

  // Each lone sample stands 24 samples from the last, so that the low-pass never sees two, and
  // is planned ahead of the bench's offer
  task automatic plan_spike(logic [31:0] word, output int sample);
    sample = n_in + 24;
    if (sample < last_spike + 24) sample = last_spike + 24;
    if (sample < FIRST_CORRECTED + 12) sample = FIRST_CORRECTED + 12;
    spike_sample.push_back(sample);
    spike_word.push_back(word);
    last_spike = sample;
  endtask

  task automatic wait_sample(int sample);
    int waited;
    waited = 0;
    while (n_in <= sample && waited < 4000) begin
      wait_raw(1);
      waited++;
    end
    if (n_in <= sample) fail($sformatf("sample %0d not accepted within 4000 cycles", sample));
  endtask

  // Step cycle S(k) from the logs, -1 until it has come
  function automatic int step_cycle(int sample);
    if (sample + PIPE_STAGES - 1 >= n_in) return -1;
    for (int t = in_tick[sample + PIPE_STAGES - 1] + 1; t <= epoch_tick && t < MAX_TICKS; t++) begin
      if (log_tx_ready[t]) return t;
    end
    return -1;
  endfunction

  // S(k) one cycle ahead, from the flow model
  task automatic next_step(int sample, output int cycle);
    int waited;
    waited = 0;
    while (n_in < sample + PIPE_STAGES && waited < 4000) begin
      wait_raw(1);
      waited++;
    end
    if (step_cycle(sample) >= 0) fail($sformatf("the step of sample %0d passed before it was planned", sample));
    while (!(s_obs_tready === 1'b1 && (!flow_in_valid || flow_advance)) && waited < 4000) begin
      wait_raw(1);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("no step of sample %0d within 4000 cycles", sample));
    cycle = epoch_tick + 1;
  endtask

  // Expected bit 11 of a STATUS read handshaked in cycle h
  function automatic bit clipped_model(int h);
    int cleared;
    int step;
    cleared = 0;
    for (int t = 1; t < h && t < MAX_TICKS; t++) begin
      if (log_clear[t]) cleared = t;
    end
    for (int k = FIRST_CORRECTED; k + PIPE_STAGES - 1 < n_in; k++) begin
      step = step_cycle(k);
      if (step >= cleared && step < h && clamps_of(k) != 4'b0000) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void judge_clipped(string name, logic [7:0] tag, int expected);
    logic [31:0] status;
    bit          model;
    status = response_data[tag][0];
    model  = clipped_model(header_tick[tag]);
    reads_judged++;
    if (status[STATUS_CLIPPED] !== model) begin
      fail($sformatf("%s: STATUS read in cycle %0d is %08h, the flag's rule gives bit 11 = %b", name,
                     header_tick[tag], status, model));
    end else if (expected >= 0 && status[STATUS_CLIPPED] !== expected[0]) begin
      fail($sformatf("%s: STATUS read in cycle %0d is %08h, bit 11 = %0d expected", name, header_tick[tag],
                     status, expected));
    end
  endfunction

  task automatic check_clipped(string name, int expected);
    logic [7:0] tag;
    tag = next_tag();
    expect_response(OP_READ_REG, tag, REG_STATUS);
    send_words('{header(OP_READ_REG, tag, REG_STATUS)});
    wait_response(tag);
    judge_clipped(name, tag, expected);
  endtask

  task automatic plan_read(int expected);
    logic [7:0] tag;
    tag = next_tag();
    expect_response(OP_READ_REG, tag, REG_STATUS);
    plan_words.push_back(header(OP_READ_REG, tag, REG_STATUS));
    plan_expected.push_back(expected);
  endtask

  function automatic void plan_command(logic [7:0] bits);
    plan_words.push_back(header(OP_COMMAND, next_tag(), bits));
    plan_expected.push_back(-1);
  endfunction

  // Planned words from the given cycle on, then each read judged
  task automatic send_plan(int cycle, string name);
    int waited;
    int target;
    if (cycle <= epoch_tick) fail($sformatf("%s: cycle %0d has passed", name, cycle));
    if (cfg_queue.size() != 0) fail($sformatf("%s: configuration words still queued", name));
    while (epoch_tick < cycle - 1) wait_raw(1);
    foreach (plan_words[w]) cfg_queue.push_back({1'b1, plan_words[w]});
    cfg_pushed += plan_words.size();
    target = cfg_pushed;
    waited = 0;
    while (cfg_accepted < target && waited < 200) begin
      wait_raw(1);
      waited++;
    end
    foreach (plan_words[w]) begin
      if (!log_cfg[cycle + w] || log_obs_data[cycle + w] !== plan_words[w]) begin
        fail($sformatf("%s: word %08h not handshaked in cycle %0d", name, plan_words[w], cycle + w));
      end
      if (plan_expected[w] >= 0) begin
        wait_response(plan_words[w][23:16]);
        judge_clipped($sformatf("%s, word %0d", name, w), plan_words[w][23:16], plan_expected[w]);
      end
    end
    plan_words.delete();
    plan_expected.delete();
  endtask

  // Clamped samples from the given one on
  function automatic void expect_clamp(string name, int from, int sample, logic [3:0] rails);
    for (int k = from; k + PIPE_STAGES - 1 < n_in; k++) begin
      if (k != sample && clamps_of(k) != 4'b0000) fail($sformatf("%s: sample %0d is clamped", name, k));
    end
    if (sample >= 0 && clamps_of(sample) !== rails) begin
      fail($sformatf("%s: sample %0d is clamped on rails %b, %b planned", name, sample, clamps_of(sample), rails));
    end
  endfunction

  // Trials, each a lone sample with reads around its step
  localparam int TRIAL_FIRST = 0;
  localparam int TRIAL_RAILS = 1;
  localparam int TRIAL_OFF   = 9;
  localparam int TRIAL_CLEAR = 10;
  localparam int TRIAL_SOFT  = 13;
  localparam int TRIAL_BUSY  = 16;
  localparam int TRIAL_HELD  = 22;
  localparam int TRIAL_RESET = 23;
  localparam int TRIALS      = 24;

  function automatic logic [3:0] trial_rail(int trial);
    if (trial >= TRIAL_RAILS && trial < TRIAL_OFF) return 4'b0001 << ((trial - TRIAL_RAILS) / 2);
    if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) return 4'b0001 << ((trial - TRIAL_BUSY) % 4);
    case (trial)
      TRIAL_FIRST, TRIAL_SOFT + 2: return CLAMP_Q_HIGH;
      TRIAL_SOFT, TRIAL_HELD:      return CLAMP_Q_LOW;
      TRIAL_SOFT + 1:              return CLAMP_I_LOW;
      default:                     return CLAMP_I_HIGH;
    endcase
  endfunction

  // Exactly on the rail, or one code past it
  function automatic bit trial_past(int trial);
    return !(trial >= TRIAL_RAILS && trial < TRIAL_OFF && (trial - TRIAL_RAILS) % 2 == 0);
  endfunction

  function automatic string trial_name(int trial);
    if (trial >= TRIAL_RAILS && trial < TRIAL_OFF) begin
      return $sformatf("%s, %s the rail", rail_name(trial_rail(trial)), trial_past(trial) ? "one code past" : "on");
    end
    if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) return $sformatf("back-pressure, trial %0d", trial - TRIAL_BUSY);
    case (trial)
      TRIAL_FIRST:     return "samples 0 to 64 after reset";
      TRIAL_OFF:       return "correction off";
      TRIAL_CLEAR:     return "clear in S(k) - 1";
      TRIAL_CLEAR + 1: return "clear in S(k)";
      TRIAL_CLEAR + 2: return "clear in S(k) + 1";
      TRIAL_SOFT:      return "soft reset after a clamp";
      TRIAL_SOFT + 1:  return "soft reset in S(k)";
      TRIAL_SOFT + 2:  return "clamp after a soft reset";
      TRIAL_HELD:      return "end of a burst";
      default:         return "clamp after rst_n";
    endcase
  endfunction

  // Words of a trial from cycle S(k) + start on
  task automatic plan_trial(int trial, output int start);
    int offset;
    start = 4;
    if (trial == TRIAL_FIRST || trial >= TRIAL_BUSY && trial <= TRIAL_HELD) begin
      start = 0;
      plan_read(0);
      plan_read(1);
    end else if (trial < TRIAL_OFF) begin
      plan_read(int'(trial_past(trial)));
    end else if (trial == TRIAL_OFF) begin
      plan_read(0);
    end else if (trial < TRIAL_SOFT) begin
      offset = trial - TRIAL_CLEAR - 1;
      start  = offset;
      plan_command(8'h04);
      for (int r = 0; r < 3; r++) plan_read(offset < 1 ? int'(offset + r >= 0) : 0);
    end else if (trial == TRIAL_SOFT) begin
      plan_read(1);
      plan_command(8'h01);
      plan_read(1);
    end else if (trial == TRIAL_SOFT + 1) begin
      start = 0;
      plan_command(8'h01);
      plan_read(1);
      plan_read(1);
    end else begin
      plan_read(1);
    end
  endtask

  task automatic run_clipped();
    int          sample;
    int          first;
    int          start;
    int          step;
    int          opened;
    int          delayed;
    string       name;
    bit          setup;
    logic [7:0]  tag;
    logic [31:0] status;
    logic [7:0]  setup_address [4];
    logic [31:0] setup_value   [4];
    setup_address = '{REG_ALIGN, REG_GAIN, REG_STATE, REG_CONTROL};
    setup_value   = '{32'(obs_delay), INVERSE_GAIN, 32'd1, 32'd1};
    find_edges();
    signal_style = STYLE_SPIKE;
    last_spike   = -100;
    reads_judged = 0;
    delayed      = 0;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    check_reg(REG_ID, ID_VALUE);

    for (int trial = 0; trial < TRIALS; trial++) begin
      name = trial_name(trial);

      // rst_n in mid-traffic, read in the first open cycle
      if (trial == TRIAL_RESET) begin
        check_clipped("before rst_n", 1);
        dac_policy        = READY_RANDOM;
        dac_ready_percent = 60;
        tx_gap_percent    = 10;
        obs_enable        = 1'b0;
        wait_raw(4);
        tag = next_tag();
        assert_reset(0.2);
        spike_sample.delete();
        spike_word.delete();
        last_spike = -100;
        expect_response(OP_READ_REG, tag, REG_STATUS);
        cfg_queue.push_back({1'b1, header(OP_READ_REG, tag, REG_STATUS)});
        cfg_pushed++;
        wait_raw(30);
        release_reset(0.25);
        wait_run(200);
        wait_response(tag);
        opened = header_tick[tag];
        if (opened < 2 || !log_run[opened] || log_run[opened - 1]) begin
          fail($sformatf("STATUS read after rst_n handshaked in cycle %0d, not the first open one", opened));
        end
        status = response_data[tag][0];
        if ((status & 32'h0000_0F07) !== 32'h0) fail($sformatf("STATUS read first after rst_n is %08h", status));
        judge_clipped("first read after rst_n", tag, 0);
        obs_enable     = 1'b1;
        dac_policy     = READY_ALWAYS;
        tx_gap_percent = 0;
      end

      // Clamping weight before the first sample after each reset, and the correction
      setup = trial == TRIAL_FIRST || trial == TRIAL_RESET;
      if (setup) write_set(6'd1, spike_set());
      setup_value[3] = 32'(trial != TRIAL_OFF);
      for (int w = 0; w < 4; w++) begin
        if (setup || (w == 3 && (trial == TRIAL_OFF || trial == TRIAL_OFF + 1))) begin
          write_reg(setup_address[w], setup_value[w]);
        end
      end

      // Converter and input of the trial
      if (trial == TRIAL_BUSY) begin
        dac_policy        = READY_RANDOM;
        dac_ready_percent = 40;
        dac_max_stall     = 12;
        tx_gap_percent    = 20;
      end
      if (trial == TRIAL_BUSY + 4) dac_policy = READY_WAIT;
      if (trial == TRIAL_HELD) begin
        dac_policy     = READY_ALWAYS;
        tx_gap_percent = 0;
      end
      settle_checker(4000);

      // Clear, then the lone sample. Samples 15 to 63 hold clamping words as well, which leave
      // uncorrected.
      if (trial == TRIAL_FIRST) begin
        for (int r = 0; r < 5; r++) begin
          spike_sample.push_back(15 + 12 * r);
          spike_word.push_back(rail_word(4'b0001 << (r % 4), 1'b1));
        end
      end else begin
        command(trial == TRIAL_SOFT + 2 ? 8'h05 : 8'h04);
      end
      check_clipped($sformatf("%s, before the lone sample", name), 0);
      first = n_in;
      if (trial == TRIAL_FIRST) begin
        spike_sample.push_back(FIRST_CORRECTED);
        spike_word.push_back(rail_word(CLAMP_Q_HIGH, 1'b1));
        last_spike = FIRST_CORRECTED;
        sample     = FIRST_CORRECTED;
        wait_raw(20);
        tx_enable = 1'b1;
      end else begin
        plan_spike(rail_word(trial_rail(trial), trial_past(trial)), sample);
      end
      if (trial == TRIAL_HELD) begin
        while (n_in < sample + PIPE_STAGES) wait_raw(1);
        tx_enable = 1'b0;
      end

      // S(k) from continuous input a full pipeline ahead, else from the flow model
      if (trial == TRIAL_FIRST || trial >= TRIAL_CLEAR && trial < TRIAL_SOFT) begin
        wait_sample(sample);
        step = in_tick[sample] + PIPE_STAGES;
      end else begin
        next_step(sample, step);
      end
      plan_trial(trial, start);
      send_plan(step + start, name);

      // Checks after the reads
      if (trial >= TRIAL_BUSY && trial < TRIAL_HELD) begin
        for (int waited = 0; n_out <= sample && waited < 2000; waited++) wait_raw(1);
        if (out_tick[sample] < step + 2) fail($sformatf("%s: sample %0d left in cycle %0d, before S(k) + 2", name,
                                                         sample, out_tick[sample]));
        if (out_tick[sample - 1] > step + 1) delayed++;
      end
      if (trial == TRIAL_HELD) begin
        wait_raw(40);
        check_clipped("end of a burst, 40 cycles on", 1);
        if (n_out > sample) fail($sformatf("sample %0d left although the input stopped", sample));
        tx_enable = 1'b1;
        wait_raw(100);
      end
      if (step_cycle(sample) != step) begin
        fail($sformatf("%s: sample %0d stepped in cycle %0d, not %0d", name, sample, step_cycle(sample), step));
      end
      expect_clamp(name, first, trial_past(trial) && trial != TRIAL_OFF ? sample : -1, trial_rail(trial));
      if (!trial_past(trial) && !on_rail(trial_rail(trial), y_out[sample])) begin
        fail($sformatf("%s: output %08h of sample %0d is not on the rail", name, y_out[sample], sample));
      end
      if (trial == TRIAL_FIRST && (out_tick[sample - 1] != step + 1 || out_tick[sample] != step + 2)) begin
        fail($sformatf("samples 63 and 64 left in cycles %0d and %0d, S(64) + 1 and + 2 expected",
                       out_tick[sample - 1], out_tick[sample]));
      end
    end

    $display("[%0t] back-pressure: sample k - 1 left after S(k) + 1 in %0d of 6 trials", $time, delayed);
    if (delayed == 0) fail("back-pressure never held sample k - 1 past S(k) + 1");
    wait_raw(100);
    $display("[%0t] %0d STATUS reads judged against the flag's rule", $time, reads_judged);
  endtask

  // ------------------------------------------------------------------
  // Run: offers on m_dac and m_sts during a clock switch
  // ------------------------------------------------------------------

  // Switches under traffic, each with a readback in flight. The converter takes only the word
  // offered when the ports closed, so a second offered word holds the switch.
  task automatic offer_switches(int count, string name, inout bit select, inout int switches, inout int waiting,
                                inout int status);
    for (int turn = 0; turn < count; turn++) begin
      wait_ticks(random_range(150, 250));
      switch_waiting = 1'b0;
      switch_status  = 1'b0;
      select         = !select;
      fork
        if (turn % 2 == 0) check_set(6'd1);
        else check_reg(REG_ID, ID_VALUE);
        begin
          wait_raw(random_range(0, 12));
          switch_source(select);
        end
      join
      switches++;
      if (switch_waiting) waiting++;
      if (switch_status) status++;
      if (error_count > 0) begin
        fail($sformatf("%s: switch %0d failed, the remaining switches are skipped", name, turn));
        return;
      end
    end
  endtask

  task automatic run_switch_offer();
    bit select;
    int switches;
    int waiting;
    int status;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    write_set(6'd1, random_set(30000));
    write_reg(REG_STATE, 32'd1);
    select       = 1'b0;
    switches     = 0;
    waiting      = 0;
    status       = 0;
    switch_watch = 1'b1;

    // Input in every cycle, converter ready in 40% of cycles
    tx_enable         = 1'b1;
    dac_policy        = READY_SWITCH;
    dac_ready_percent = 40;
    dac_max_stall     = 6;
    sts_policy        = READY_RANDOM;
    sts_ready_percent = 50;
    offer_switches(8, "random converter", select, switches, waiting, status);

    // Input in half the cycles, converter ready whenever the ports are open
    if (error_count == 0) begin
      tx_gap_percent    = 50;
      dac_ready_percent = 100;
      offer_switches(12, "ready converter", select, switches, waiting, status);
    end
    $display("[%0t] switch_offer: in %0d switches a word waited without an offer in %0d, m_sts was offered in %0d",
             $time, switches, waiting, status);
    if (error_count == 0 && (waiting < 2 || status < 2)) fail("switch_offer: fewer than 2 switches of each case");
    switch_watch = 1'b0;
    dac_policy   = READY_ALWAYS;
    drain(150);
  endtask

  // ------------------------------------------------------------------
  // Run: WRITE_SET packets back to back
  // ------------------------------------------------------------------

  // Queued packets, with the model kept in packet order
  logic [7:0]  burst_tags   [$];
  logic [5:0]  burst_states [$];
  set_t        burst_sets   [$];
  int          burst_words;

  function automatic void queue_state(logic [5:0] state);
    queue_words('{header(OP_WRITE_REG, next_tag(), REG_STATE), 32'(state)});
    reg_state   = 32'(state);
    burst_words += 2;
  endfunction

  function automatic void queue_read_set(logic [5:0] state);
    logic [7:0] tag;
    tag = next_tag();
    queue_words('{header(OP_READ_SET, tag, 8'(state))});
    burst_tags.push_back(tag);
    burst_states.push_back(state);
    burst_sets.push_back(store_word[state]);
    burst_words += 1;
  endfunction

  function automatic void queue_set(logic [5:0] state, set_t set);
    logic [31:0] words [$];
    words = '{header(OP_WRITE_SET, next_tag(), 8'(state))};
    for (int w = 0; w < 8; w++) words.push_back(set[32 * w +: 32]);
    queue_words(words);
    store_word[state]  = set;
    store_known[state] = 1'b1;
    store_valid[state] = 1'b1;
    burst_words += 9;
  endfunction

  function automatic void queue_write_set(logic [5:0] state);
    queue_set(state, random_set(524287));
  endfunction

  // Each response of the burst against the model; a missing one must have been dropped for room
  task automatic judge_burst(string name);
    int          first;
    int          missing;
    logic [31:0] status;
    set_t        set;
    first = header_tick[burst_tags[0]] - 8;
    wait_accepted();
    wait_raw(200);
    sts_keyed = 1'b0;
    missing   = 0;
    foreach (burst_tags[r]) begin
      if (!response_done[burst_tags[r]]) begin
        missing++;
        continue;
      end
      for (int w = 0; w < 8; w++) set[32 * w +: 32] = response_data[burst_tags[r]][w];
      if (response_head[burst_tags[r]] !== header(OP_READ_SET, burst_tags[r], 8'(burst_states[r])) ||
          response_size[burst_tags[r]] != 9) begin
        fail($sformatf("%s: response header %08h with %0d words to READ_SET %0d", name,
                       response_head[burst_tags[r]], response_size[burst_tags[r]], burst_states[r]));
      end else if (set !== burst_sets[r]) begin
        fail($sformatf("%s: READ_SET %0d, read %0d of the burst, returned %h, expected %h", name, burst_states[r], r,
                       set, burst_sets[r]));
      end
    end
    read_reg(REG_STATUS, status);
    if (status[9] !== 1'b0) fail($sformatf("%s: STATUS reads %08h, packet_error set by legal packets", name, status));
    if (status[8] !== (missing > 0)) begin
      fail($sformatf("%s: STATUS reads %08h with %0d of %0d READ_SET responses missing", name, status, missing,
                     burst_tags.size()));
    end
    $display("[%0t] %s: %0d words, %0d of %0d READ_SET responses dropped for room", $time, name, burst_words,
             missing, burst_tags.size());
    command(8'h04);
  endtask

  function automatic void start_burst();
    burst_tags.delete();
    burst_states.delete();
    burst_sets.delete();
    burst_words = 0;
    sts_keyed   = 1'b1;
  endfunction

  // Packets just ahead of a WRITE_SET and STATE write pair
  localparam int LEAD_NONE      = 0;
  localparam int LEAD_READ_SET  = 1;
  localparam int LEAD_WRITE_SET = 2;

  // WRITE_SET to another state, then STATE write to it in the next word. In packet order the
  // actuator goes straight to the new set, the change's only choice, so no output may show the old.
  task automatic write_then_select(logic [5:0] state, int lead, string name);
    set_t       set;
    logic [5:0] other;
    logic [7:0] state_tag;
    write_set(state, random_set(30000));
    settle_checker(4000);
    wait_ticks(random_range(20, 60));
    set = random_set(30000);
    start_burst();
    if (lead == LEAD_READ_SET) queue_read_set(state);
    if (lead == LEAD_WRITE_SET) begin
      other = 6'((int'(state) + 1) % 8);
      if (other == reg_state[5:0]) other = 6'((int'(state) + 2) % 8);
      queue_set(other, random_set(30000));
    end
    queue_set(state, set);
    queue_state(state);
    state_tag = 8'(tag_counter);
    wait_accepted();
    check_back_to_back(header_tick[state_tag] + 2 - burst_words, burst_words, name);
    add_coef_event($sformatf("%s: WRITE_SET and STATE write to state %0d", name, state), set_to_coef(set));
    if (lead == LEAD_READ_SET) judge_burst(name);
    sts_keyed = 1'b0;
    settle_checker(4000);
    check_set(state);
    drain(100);
  endtask

  task automatic run_write_sets();
    int choice;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    tx_enable = 1'b1;
    drain(100);

    // Correction stays off, so the loads of the burst leave the output unchanged
    for (int s = 0; s < 8; s++) write_set(6'(s), random_set(524287));
    settle_checker(4000);
    wait_raw(50);

    // A WRITE_SET whose first data word meets the previous one still waiting for the store
    start_burst();
    queue_state(6'd2);
    queue_read_set(6'd2);
    queue_state(6'd2);
    queue_read_set(6'd2);
    queue_state(6'd0);
    queue_read_set(6'd0);
    queue_write_set(6'd0);
    queue_state(6'd5);
    queue_read_set(6'd5);
    queue_write_set(6'd5);
    queue_write_set(6'd3);
    wait_accepted();
    check_back_to_back(header_tick[burst_tags[0]] - 2, burst_words, "filed burst");
    judge_burst("filed burst");
    for (int s = 0; s < 8; s++) check_set(6'(s));

    // Storms of legal packets on eight states, mostly reads followed by writes
    for (int storm = 0; storm < 8; storm++) begin
      start_burst();
      queue_read_set(6'(random_range(0, 7)));
      for (int p = 0; p < 6; p++) begin
        choice = random_range(0, 3);
        if (choice == 0) queue_state(6'(random_range(0, 7)));
        if (choice != 3) queue_read_set(6'(random_range(0, 7)));
        queue_write_set(6'(random_range(0, 7)));
        if (choice == 2) queue_write_set(6'(random_range(0, 7)));
      end
      wait_accepted();
      check_back_to_back(header_tick[burst_tags[0]], burst_words, $sformatf("storm %0d", storm));
      judge_burst($sformatf("storm %0d", storm));
    end
    for (int s = 0; s < 8; s++) check_set(6'(s));

    // Correction on, moderate sets; NCO0 written after, so its switch point shows
    for (int s = 0; s < 8; s++) write_set(6'(s), random_set(30000));
    settle_checker(4000);
    write_reg(REG_CONTROL, 32'h1);
    settle_checker(4000);
    write_reg(REG_NCO0, 32'(SUBBAND_FREQ));
    drain(100);

    // Set write and switch to its state, behind different traffic; noise input, so every sample
    // weighted with a wrong set shows
    signal_style = STYLE_NOISE;
    write_then_select(6'((reg_state + 1) % 8), LEAD_NONE, "write then select");
    write_then_select(6'((reg_state + 3) % 8), LEAD_READ_SET, "read, write then select");
    write_then_select(6'((reg_state + 5) % 8), LEAD_WRITE_SET, "two writes then select");
    dac_policy = READY_RANDOM;
    write_then_select(6'((reg_state + 2) % 8), LEAD_NONE, "write then select, converter stalls");
    dac_policy     = READY_ALWAYS;
    tx_gap_percent = 20;
    write_then_select(6'((reg_state + 6) % 8), LEAD_NONE, "write then select, input gaps");
    tx_gap_percent = 0;
    signal_style   = STYLE_TONES;
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: a capture request during a pass
  // ------------------------------------------------------------------

  // ALIGN stays 0 and no word is sent while the passes run
  task automatic run_capture_kept();
    logic [31:0] status;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    write_reg(REG_GAIN, INVERSE_GAIN);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(200);

    // Second request while the first pass is in its analysis
    command(8'h02);
    wait_ticks(64 + CAPTURE_LEN + 300);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[2:1] == 2'b00) begin
      fail($sformatf("capture_kept: STATUS reads %08h after the first capture, a pass in flight expected", status));
    end
    command(8'h02);
    wait_ticks(12500);
    check_reg(REG_PASSES, 32'h0000_0002);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0407);
  endtask

  // ------------------------------------------------------------------
  // Run: passes under CONTROL.identify
  // ------------------------------------------------------------------

  task automatic run_identify_rate();
    logic [31:0] passes;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    write_reg(REG_GAIN, INVERSE_GAIN);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(200);

    // No other word for 30,000 cycles
    write_reg(REG_CONTROL, 32'h2);
    wait_ticks(30000);
    read_reg(REG_PASSES, passes);
    $display("[%0t] identify_rate: %0d passes applied and %0d discarded in 30000 cycles", $time, passes[15:0],
             passes[31:16]);
    if (passes[15:0] < 16'd5) fail($sformatf("identify_rate: PASSES reads %08h, at least 5 applied expected", passes));
    if (passes[31:16] != 16'd0) fail($sformatf("identify_rate: PASSES reads %08h, none discarded expected", passes));
    write_reg(REG_CONTROL, 32'h0);
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: GAIN_EST read right after a soft reset
  // ------------------------------------------------------------------

  localparam logic [31:0] SOFT_RESET_GAIN = 32'hA7D8_9524;

  task automatic run_gain_soft_reset();
    int          first;
    logic [7:0]  command_tag;
    logic [7:0]  tag;
    logic [31:0] estimate;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    write_reg(REG_ALIGN, 32'(obs_delay));
    write_reg(REG_GAIN, SOFT_RESET_GAIN);
    write_reg(REG_CONTROL, 32'h4);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(200);

    // One pass, then the estimate in use
    first = epoch_tick;
    command(8'h02);
    wait_ticks(6000);
    check_reg(REG_PASSES, 32'h0000_0001);
    read_reg(REG_GAIN_EST, estimate);
    if (estimate === SOFT_RESET_GAIN) fail("gain_soft_reset: GAIN_EST still reads GAIN after the pass");
    if (find_gain_window(estimate, first, epoch_tick - CAPTURE_LEN) < 0) begin
      fail($sformatf("gain_soft_reset: GAIN_EST %08h matches the estimate of no capture window", estimate));
    end

    // Soft reset and the read as the next word
    command_tag = next_tag();
    tag         = next_tag();
    expect_response(OP_READ_REG, tag, REG_GAIN_EST);
    queue_words('{header(OP_COMMAND, command_tag, 8'h01)});
    queue_words('{header(OP_READ_REG, tag, REG_GAIN_EST)});
    wait_accepted();
    if (header_tick[tag] != header_tick[command_tag] + 1) begin
      fail($sformatf("gain_soft_reset: read in cycle %0d, soft reset in cycle %0d", header_tick[tag],
                     header_tick[command_tag]));
    end
    wait_response(tag);
    if (response_data[tag][0] !== SOFT_RESET_GAIN) begin
      fail($sformatf("gain_soft_reset: GAIN_EST read as the next word after a soft reset is %08h, GAIN %08h expected",
                     response_data[tag][0], SOFT_RESET_GAIN));
    end
    wait_raw(20);
    check_reg(REG_GAIN_EST, SOFT_RESET_GAIN);
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: STATUS.pass_busy over a whole pass
  // ------------------------------------------------------------------

  // One pass with STATUS read as the next word after the request, and then in every second cycle
  // of the given phase from the end of the capture until bit 0 has read 0 twenty times
  task automatic busy_pass(int phase);
    int          request;
    int          busy_reads;
    int          idle_reads;
    int          idle_from;
    int          waited;
    logic [7:0]  command_tag;
    logic [7:0]  tag;
    logic [7:0]  pending [$];
    logic [31:0] status;
    logic [31:0] passes;
    read_reg(REG_PASSES, passes);
    wait_ticks(50);
    command_tag = next_tag();
    tag         = next_tag();
    expect_response(OP_READ_REG, tag, REG_STATUS);
    queue_words('{header(OP_COMMAND, command_tag, 8'h02)});
    queue_words('{header(OP_READ_REG, tag, REG_STATUS)});
    wait_accepted();
    wait_response(tag);
    request = header_tick[command_tag];
    if (header_tick[tag] != request + 1 || response_data[tag][0][0] !== 1'b1) begin
      fail($sformatf("pass_busy: STATUS read in cycle %0d after the request in cycle %0d is %08h", header_tick[tag],
                     request, response_data[tag][0]));
    end

    // Reads from the end of the capture
    while (epoch_tick < request + int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 60 || (epoch_tick + 1) % 2 != phase)
      wait_raw(1);
    busy_reads = 0;
    idle_reads = 0;
    idle_from  = -1;
    waited     = 0;
    while (idle_reads < 20 && waited < 8000) begin
      if (waited % 2 == 0) begin
        tag = next_tag();
        expect_response(OP_READ_REG, tag, REG_STATUS);
        queue_words('{header(OP_READ_REG, tag, REG_STATUS)});
        pending.push_back(tag);
      end
      wait_raw(1);
      waited++;
      while (pending.size() > 0 && response_done[pending[0]]) begin
        tag    = pending.pop_front();
        status = response_data[tag][0];
        if (header_tick[tag] % 2 != phase) begin
          fail($sformatf("pass_busy: read in cycle %0d, off its phase", header_tick[tag]));
        end
        if (status[0]) begin
          busy_reads++;

          // A gap is reported once, and the reads go on looking for the end of the pass
          if (idle_from >= 0) begin
            fail($sformatf("pass_busy: STATUS bit 0 reads 1 in cycle %0d after 0 in cycle %0d, %0d cycles after %s",
                           header_tick[tag], idle_from, idle_from - request, "the request"));
            idle_reads = 0;
            idle_from  = -1;
          end
        end else begin
          idle_reads++;
          if (idle_from < 0) idle_from = header_tick[tag];
        end
      end
    end
    wait_accepted();
    wait_raw(20);
    $display("[%0t] pass_busy, phase %0d: bit 0 read 1 %0d times, then 0 from cycle %0d, %0d cycles after %s", $time,
             phase, busy_reads, idle_from, idle_from - request, "the request");
    if (busy_reads == 0 || idle_reads < 20) begin
      fail($sformatf("pass_busy: %0d reads of 1 and %0d of 0", busy_reads, idle_reads));
    end
    check_reg(REG_PASSES, passes + 32'h1);
    check_reg(REG_STATUS, 32'h0, 32'h0000_0407);
  endtask

  task automatic run_pass_busy();
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    write_reg(REG_ALIGN, 32'(obs_delay));
    write_reg(REG_GAIN, INVERSE_GAIN);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(200);
    busy_pass(0);
    busy_pass(1);
    drain(100);
  endtask

  // ------------------------------------------------------------------
  // Run: WRITE_SET and STATE write round a pass's store
  // ------------------------------------------------------------------

  localparam logic [5:0] ORDER_STATE = 6'd29;
  localparam int         ORDER_FIRST = -18;
  localparam int         ORDER_LAST  = 16;
  localparam int         PAIR_WORDS  = 11;

  // The input is quiet from shortly before the request until the capture has ended. With every
  // basis term zero the pass stores its state's set unchanged, so an applied pass leaves the
  // output alone and each output sample stays fully predicted.
  task automatic quiet_request(output int request);
    signal_style = STYLE_QUIET;
    wait_raw(100);
    command(8'h02);
    request = header_tick[tag_counter];
  endtask

  // Cycles from the request until well after the capture
  function automatic int capture_done();
    return int'(reg_align[7:0]) + 64 + CAPTURE_LEN + 60;
  endfunction

  task automatic wait_until(int cycle);
    while (epoch_tick < cycle) wait_raw(1);
  endtask

  // First cycle, from the request, in which a PASSES read shows the pass applied. Reads go in
  // every second cycle of the given phase from the end of the capture.
  task automatic store_seen(int phase, output int seen);
    int          request;
    int          waited;
    logic [7:0]  tag;
    logic [7:0]  pending [$];
    logic [31:0] count_before;
    logic [31:0] passes;
    read_reg(REG_PASSES, count_before);
    quiet_request(request);
    while (epoch_tick < request + capture_done() || (epoch_tick + 1) % 2 != phase) wait_raw(1);
    signal_style = STYLE_NOISE;
    seen   = -1;
    waited = 0;
    while (seen < 0 && waited < 8000) begin
      if (waited % 2 == 0) begin
        tag = next_tag();
        expect_response(OP_READ_REG, tag, REG_PASSES);
        queue_words('{header(OP_READ_REG, tag, REG_PASSES)});
        pending.push_back(tag);
      end
      wait_raw(1);
      waited++;
      while (seen < 0 && pending.size() > 0 && response_done[pending[0]]) begin
        tag    = pending.pop_front();
        passes = response_data[tag][0];
        if (passes !== count_before) begin
          seen = header_tick[tag] - request;
          if (passes !== count_before + 32'h1) begin
            fail($sformatf("state_order: PASSES reads %08h after %08h, one applied pass expected", passes,
                           count_before));
          end
        end
      end
    end
    wait_accepted();
    wait_raw(20);
    if (seen < 0) fail($sformatf("state_order: no PASSES read of phase %0d showed the pass", phase));
    settle_checker(4000);
  endtask

  // WRITE_SET of a new set to the other state and STATE write to it, with the STATE data word
  // handshaked in cycle request + store + offset. The pass must be counted once, and both sets
  // must read back as the packets and the pass left them.
  task automatic order_trial(int store, int offset, set_t base, output bit applied);
    int          request;
    int          target;
    logic [7:0]  state_tag;
    logic [15:0] applied_count;
    logic [15:0] discarded_count;
    logic [31:0] count_before;
    logic [31:0] count_after;
    set_t        set;
    set_t        expected;
    set_t        stored;
    string       name;
    name = $sformatf("state_order, offset %0d", offset);
    read_reg(REG_PASSES, count_before);

    // Request, then the pair round the store
    quiet_request(request);
    wait_until(request + capture_done());
    signal_style = STYLE_NOISE;
    set          = random_set(30000);
    set[255:240] = 16'(random32() | 32'h1);
    target       = request + store + offset;
    if (epoch_tick > target - PAIR_WORDS) fail($sformatf("%s: cycle %0d already passed", name, target));
    wait_until(target - PAIR_WORDS);
    queue_set(ORDER_STATE, set);
    queue_state(ORDER_STATE);
    state_tag = 8'(tag_counter);
    wait_accepted();
    check_back_to_back(target - PAIR_WORDS + 1, PAIR_WORDS, name);
    if (header_tick[state_tag] + 1 != target) begin
      fail($sformatf("%s: STATE data word in cycle %0d, planned for %0d", name, header_tick[state_tag] + 1, target));
    end
    add_coef_event($sformatf("%s: WRITE_SET and STATE write to state %0d", name, ORDER_STATE), set_to_coef(set));
    settle_checker(4000);

    // One pass counted, applied or discarded
    wait_until(request + store + 40);
    read_reg(REG_PASSES, count_after);
    applied_count   = count_after[15:0] - count_before[15:0];
    discarded_count = count_after[31:16] - count_before[31:16];
    applied         = applied_count == 16'd1;
    if (applied_count + discarded_count != 16'd1) begin
      fail($sformatf("%s: PASSES reads %08h after %08h, one pass expected", name, count_after, count_before));
    end

    // Sets read back; an LMS store writes bits 255:240 as zero
    read_set(ORDER_STATE, stored);
    if (stored !== set) fail($sformatf("%s: READ_SET %0d returned %h, written %h", name, ORDER_STATE, stored, set));
    expected = base;
    if (applied) expected[255:240] = '0;
    read_set(6'd0, stored);
    if (stored !== expected) begin
      fail($sformatf("%s: READ_SET 0 returned %h after PASSES %08h, %h expected", name, stored, count_after,
                     expected));
    end
    store_word[0] = expected;
    $display("[%0t] %s: PASSES %08h, pass %s", $time, name, count_after, applied ? "applied" : "discarded");

    // State 0 back, with bits 255:240 written again while it is not selected
    if (applied) write_set(6'd0, base);
    write_reg(REG_STATE, 32'd0);
    settle_checker(4000);
  endtask

  // Sets, subband and correction of every epoch, written before the first sample
  task automatic order_setup(set_t base);
    signal_style = STYLE_NOISE;
    write_set(6'd0, base);
    write_set(ORDER_STATE, random_set(30000));
    write_reg(REG_NCO0, 32'(SUBBAND_FREQ));
    write_reg(REG_CONTROL, 32'h1);
    wait_raw(60);
    tx_enable = 1'b1;
    drain(100);
  endtask

  task automatic run_state_order();
    int   seen [2];
    int   store;
    int   boundary;
    int   start;
    int   length;
    int   epochs;
    int   samples;
    bit   applied;
    set_t base;
    start_run(SOURCE_RF, 1'b0, 1'b0);
    stop_other_source();
    base          = random_set(30000);
    base[255:240] = 16'hA5C3;
    order_setup(base);

    // Store timing from the ports, one pass in each read phase
    store_seen(0, seen[0]);
    store_seen(1, seen[1]);
    store = (seen[0] < seen[1]) ? seen[0] : seen[1];
    $display("[%0t] state_order: PASSES shows the store %0d and %0d cycles after the request", $time, seen[0],
             seen[1]);
    if (seen[0] - seen[1] != 1 && seen[1] - seen[0] != 1) begin
      fail($sformatf("state_order: the two timing passes disagree, %0d and %0d cycles", seen[0], seen[1]));
    end

    // Both passes were applied, so bits 255:240 of state 0 are written again
    write_set(6'd0, base);
    settle_checker(4000);

    // Sweep round the LMS read and store. The records hold MAX_TICKS cycles of an epoch, so a
    // reset starts a new epoch before a trial that would not fit.
    boundary = ORDER_LAST + 1;
    length   = store + 1000;
    epochs   = 1;
    samples  = 0;
    for (int offset = ORDER_FIRST; offset <= ORDER_LAST; offset++) begin
      if (epoch_tick + length + 300 >= MAX_TICKS) begin
        check_reg(REG_STATUS, 32'h0, 32'h0000_0700);
        finish_run();
        samples += n_checked;
        assert_reset(0.2);
        wait_raw(8);
        release_reset(0.1);
        wait_run(200);
        order_setup(base);
        epochs++;
      end
      start = epoch_tick;
      order_trial(store, offset, base, applied);
      length = epoch_tick - start;
      if (applied && boundary > ORDER_LAST) boundary = offset;
      if (!applied && boundary <= ORDER_LAST) begin
        fail($sformatf("state_order: pass discarded at offset %0d after one applied at offset %0d", offset,
                       boundary));
      end
    end

    // A STATE write after the first read that showed the store must leave the pass applied. Reads
    // show a discard two cycles after it, and the write acts a cycle after its data word, so the
    // change from discarded to applied may come at any offset from -4 to 0.
    if (boundary < -4 || boundary > 0) begin
      fail($sformatf("state_order: passes applied from offset %0d, from -4 to 0 expected", boundary));
    end
    check_reg(REG_STATUS, 32'h0, 32'h0000_0700);
    drain(100);
    $display("[%0t] state_order: %0d offsets in %0d epochs, passes applied from offset %0d, %0d samples checked",
             $time, ORDER_LAST - ORDER_FIRST + 1, epochs, boundary, samples + n_checked);
  endtask

  // ------------------------------------------------------------------
  // Run selection and verdict
  // ------------------------------------------------------------------

  // Bench state of time 0, put back before every test. The epoch's counters and
  // register model are new_epoch's, which start_run calls before the first tick.
  function automatic void initial_state();
    reset_applied      = 1'b0;
    rf_running         = 1'b1;
    bb_running         = 1'b1;
    lms_value          = 32'h04;
    random_state       = 64'h1234_5678_9ABC_DEF1;
    error_count        = 0;
    sample_errors      = 0;
    tick_source        = SOURCE_RF;
    epoch_tick         = 0;
    reset_seen         = 1'b0;
    tx_number          = 0;
    tx_handshake       = 1'b0;
    dac_stall          = 0;
    dac_wait           = 0;
    dac_last_valid     = 1'b0;
    dac_last_handshake = 1'b0;
    dac_last_data      = 'x;
    obs_handshake      = 1'b0;
    cfg_pushed         = 0;
    cfg_accepted       = 0;
    sts_stall          = 0;
    sts_wait           = 0;
    sts_last_valid     = 1'b0;
    sts_last_handshake = 1'b0;
    sts_last_word      = 'x;
    sts_packets        = 0;
    switch_watch       = 1'b0;
    switch_waiting     = 1'b0;
    switch_status      = 1'b0;
    sts_keyed          = 1'b0;
    obs_rails          = 1'b0;
    signal_style       = STYLE_TONES;
    applies_seen       = 0;
    resolved_tick      = 0;
    tag_counter        = 0;
    found_window       = 0;
    figure_samples     = -1;
    figure_identify    = -1;
    figure_latency     = -1;
    edge_high          = 0;
    edge_low           = 0;
    last_spike         = 0;
    reads_judged       = 0;
    burst_words        = 0;
    cfg_queue.delete();
    sts_packet.delete();
    spike_sample.delete();
    spike_word.delete();
    plan_words.delete();
    plan_expected.delete();
    burst_tags.delete();
    burst_states.delete();
    burst_sets.delete();
    for (int s = 0; s < 64; s++) begin
      store_word[s]  = '0;
      store_known[s] = 1'b0;
      store_valid[s] = 1'b0;
    end
    for (int t = 0; t < 256; t++) response_done[t] = 1'b0;
    clear_records();
  endfunction

  // Scoreboards, logs and model buffers; an array pattern this large breaks the Verilator build
  function automatic void clear_records();
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      x_in[n]        = 'x;
      in_tick[n]     = 0;
      cube_i[n]      = 0;
      cube_q[n]      = 0;
      fifth_i[n]     = 0;
      fifth_q[n]     = 0;
      coef_of[n]     = 'x;
      freq_of[n]     = 'x;
      corr_of[n]     = 1'b0;
      phase_of[n]    = 'x;
      down_i[n]      = 0;
      down_q[n]      = 0;
      y_out[n]       = 'x;
      out_tick[n]    = 0;
      trial_i[n]     = 0;
      trial_q[n]     = 0;
      trial_phase[n] = 'x;
    end
    for (int t = 0; t < MAX_TICKS; t++) begin
      log_obs[t]      = 1'b0;
      log_cfg[t]      = 1'b0;
      log_obs_data[t] = 'x;
      log_dac[t]      = 0;
      log_dac_hs[t]   = 1'b0;
      log_ready[t]    = 1'b0;
      log_tx_ready[t] = 1'b0;
      log_run[t]      = 1'b0;
      log_clear[t]    = 1'b0;
      tick_ci[t]      = 0;
      tick_cq[t]      = 0;
      tick_fi[t]      = 0;
      tick_fq[t]      = 0;
      tick_ei[t]      = 0;
      tick_eq[t]      = 0;
    end
    for (int e = 0; e < MAX_EVENTS; e++) begin
      ev_kind[e]      = 0;
      ev_low[e]       = 0;
      ev_high[e]      = 0;
      ev_high_tick[e] = 0;
      ev_high_set[e]  = 1'b0;
      ev_choices[e]   = 0;
      ev_freq[e]      = 'x;
      ev_corr[e]      = 1'b0;
      ev_apply[e]     = 1'b0;
      ev_name[e]      = "";
      for (int c = 0; c < 4; c++) ev_coef[e][c] = 'x;
    end
    for (int t = 0; t < 256; t++) begin
      header_tick[t]   = 0;
      response_head[t] = 'x;
      response_size[t] = 0;
      for (int w = 0; w < 9; w++) response_data[t][w] = 'x;
    end
    for (int n = 0; n < CAPTURE_LEN; n++) begin
      capture_xi[n]   = 0;
      capture_xq[n]   = 0;
      capture_yi[n]   = 0;
      capture_yq[n]   = 0;
      pass_capture[n] = 'x;
      wide_capture[n] = 'x;
    end
    for (int n = 0; n <= CAPTURE_LEN; n++) vector_buffer[n] = 'x;
    for (int n = 0; n < 2 * DECIM_LEN; n++) begin
      pass_words[n]     = 'x;
      wide_decimated[n] = 'x;
    end
    for (int n = 0; n < WIDE_PERIOD; n++) begin
      wide_input[n]    = 'x;
      wide_dac[n]      = 'x;
      wide_obs[n]      = 'x;
      wide_expected[n] = 'x;
    end
    for (int index = 0; index < 7; index++) wide_config[index] = 'x;
    for (int index = 0; index < 6; index++) begin
      pass_delta[index]     = 0;
      wide_increment[index] = 'x;
    end
  endfunction

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        test_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Each test from time 0 as alone: state, clocks, random numbers and agents
  task automatic start_test();
    initial_state();
    start_clocks();
    #0.001;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    default_agents();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":        run_workload();
      "mode_b":          run_mode_b();
      "backpressure":    run_backpressure();
      "config":          run_config();
      "reset":           run_reset();
      "soft_reset":      run_soft_reset();
      "power_state":     run_power_state();
      "scan_clock":      run_scan_clock();
      "clock_switch":    run_clock_switch();
      "state_slots":     run_state_slots();
      "wide":            run_wide();
      "clipped":         run_clipped();
      "switch_offer":    run_switch_offer();
      "write_sets":      run_write_sets();
      "capture_kept":    run_capture_kept();
      "identify_rate":   run_identify_rate();
      "gain_soft_reset": run_gain_soft_reset();
      "pass_busy":       run_pass_busy();
      "state_order":     run_state_order();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Failed checks of the finished tests
  int failed_checks;

  initial begin
    run_name    = "workload";
    seed        = 1;
    period_rf   = 0.94118;
    period_bb   = 2.03451;
    period_scan = 10.0;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_rf));
    split_tests(run_name);
    fork
      watchdog();
    join_none
    failed_checks = 0;
    tick_total    = 0;
    build_tables();
    foreach (test_names[index]) begin
      test_name = test_names[index];
      start_test();
      run_test();
      finish_run();
      if (n_checked < 100) fail($sformatf("only %0d output samples checked in the last epoch", n_checked));
      if (figure_samples >= 0) $display("FIGURE samples_per_kcycle %0d", figure_samples);
      if (figure_identify >= 0) $display("FIGURE identify_cycles %0d", figure_identify);
      if (figure_latency >= 0) $display("FIGURE latency_cycles %0d", figure_latency);
      $display("%s: checked %0d output samples, %0d responses, %0d passes applied, %0d failed checks", test_name,
               n_checked, sts_packets, applies_seen, error_count);
      failed_checks += error_count;
    end
    $display("FIGURE cycles %0d", tick_total);
    if (failed_checks == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failed checks)", failed_checks);
    $finish;
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  // 200 us for each test of the run
  task automatic watchdog();
    #(200000.0 * test_names.size());
    $display("BENCH FAIL (watchdog: run '%s' did not finish in %0d us, test '%s' running)", run_name,
             200 * test_names.size(), test_name);
    $finish;
  endtask

endmodule
