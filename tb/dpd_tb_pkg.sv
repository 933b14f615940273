// ------------------------------------------------------------------
// dpd_tb_pkg.sv  Bit-exact reference arithmetic for the testbench
// ------------------------------------------------------------------

package dpd_tb_pkg;

  // ------------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------------

  localparam int PIPE_STAGES  = 35;
  localparam int CAPTURE_LEN  = 512;
  localparam int DECIM_LEN    = 128;
  localparam int STATUS_DEPTH = 16;

  localparam logic [3:0] OP_WRITE_REG = 4'd1;
  localparam logic [3:0] OP_READ_REG  = 4'd2;
  localparam logic [3:0] OP_WRITE_SET = 4'd3;
  localparam logic [3:0] OP_READ_SET  = 4'd4;
  localparam logic [3:0] OP_COMMAND   = 4'd5;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CONTROL  = 8'h01;
  localparam logic [7:0] REG_STATE    = 8'h02;
  localparam logic [7:0] REG_ALIGN    = 8'h03;
  localparam logic [7:0] REG_NCO0     = 8'h04;
  localparam logic [7:0] REG_NCO1     = 8'h05;
  localparam logic [7:0] REG_LMS      = 8'h06;
  localparam logic [7:0] REG_GAIN     = 8'h07;
  localparam logic [7:0] REG_STATUS   = 8'h08;
  localparam logic [7:0] REG_PASSES   = 8'h09;
  localparam logic [7:0] REG_GAIN_EST = 8'h0A;

  // Metal revision 1 in bits 7:4, one subband
  localparam logic [31:0] ID_VALUE = 32'h4450_0111;

  // Actuator coefficients, 16 bits for term k and rail r at [16*(2k+r) +: 16]
  typedef logic [95:0] coef16_t;

  // Stored set, 20 bits for subband s, term k, rail r at [20*(6s+2k+r) +: 20]
  typedef logic [255:0] set_t;

  // ------------------------------------------------------------------
  // Integer helpers
  // ------------------------------------------------------------------

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic int rail_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int rail_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_iq(longint i, longint q);
    logic [15:0] low;
    logic [15:0] high;
    low  = 16'(i);
    high = 16'(q);
    return {high, low};
  endfunction

  // ------------------------------------------------------------------
  // NCO tables
  // ------------------------------------------------------------------

  int cos_table [1024];
  int sin_table [1024];

  function automatic void build_tables();
    real angle;
    for (int index = 0; index < 1024; index++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(index) / 1024.0;
      cos_table[index] = int'($floor(32767.0 * $cos(angle) + 0.5));
      sin_table[index] = int'($floor(32767.0 * $sin(angle) + 0.5));
    end
  endfunction

  function automatic int phase_index(logic [23:0] phase);
    return int'(phase[23:14]);
  endfunction

  // Mix down by the phase: (ai + j aq) * exp(-j theta)
  function automatic void mix_down(int ai, int aq, logic [23:0] phase, output int mi, output int mq);
    longint c;
    longint s;
    c  = cos_table[phase_index(phase)];
    s  = sin_table[phase_index(phase)];
    mi = int'(sat(round_shift(ai * c + aq * s, 15), 16));
    mq = int'(sat(round_shift(aq * c - ai * s, 15), 16));
  endfunction

  // Mix up by the phase: (ai + j aq) * exp(+j theta)
  function automatic void mix_up(int ai, int aq, logic [23:0] phase, output int mi, output int mq);
    longint c;
    longint s;
    c  = cos_table[phase_index(phase)];
    s  = sin_table[phase_index(phase)];
    mi = int'(sat(round_shift(ai * c - aq * s, 15), 16));
    mq = int'(sat(round_shift(aq * c + ai * s, 15), 16));
  endfunction

  // ------------------------------------------------------------------
  // Basis terms
  // ------------------------------------------------------------------

  // Cubic (c) and fifth-order (f) terms of one sample, 12 bits per rail
  function automatic void basis_terms(int xi, int xq, output int ci, output int cq, output int fi,
                                      output int fq);
    longint power;
    longint m2;
    longint m4;
    power = longint'(xi) * xi + longint'(xq) * xq;
    m2    = (power + 16384) >>> 15;
    if (m2 > 65535) m2 = 65535;
    m4 = (m2 * m2 + 16384) >>> 15;
    if (m4 > 65535) m4 = 65535;
    ci = int'(sat((longint'(xi) * m2 + (longint'(1) <<< 18)) >>> 19, 12));
    cq = int'(sat((longint'(xq) * m2 + (longint'(1) <<< 18)) >>> 19, 12));
    fi = int'(sat((longint'(xi) * m4 + (longint'(1) <<< 18)) >>> 19, 12));
    fq = int'(sat((longint'(xq) * m4 + (longint'(1) <<< 18)) >>> 19, 12));
  endfunction

  // ------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------

  function automatic int coef_word(coef16_t coef, int index);
    return int'($signed(coef[16 * index +: 16]));
  endfunction

  function automatic int set_field(set_t set, int index);
    return int'($signed(set[20 * index +: 20]));
  endfunction

  function automatic coef16_t set_to_coef(set_t set);
    coef16_t coef;
    for (int index = 0; index < 6; index++) begin
      coef[16 * index +: 16] = 16'(sat((longint'(set_field(set, index)) + 8) >>> 4, 16));
    end
    return coef;
  endfunction

  // Weighted sum of the three terms (phi: 12-bit codes, index 2k+r)
  function automatic void weight(coef16_t coef, int phi [6], output int ui, output int uq);
    longint acc_i;
    longint acc_q;
    longint wi;
    longint wq;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < 3; k++) begin
      wi    = coef_word(coef, 2 * k);
      wq    = coef_word(coef, 2 * k + 1);
      acc_i = acc_i + wi * phi[2 * k] - wq * phi[2 * k + 1];
      acc_q = acc_q + wi * phi[2 * k + 1] + wq * phi[2 * k];
    end
    ui = int'(sat(round_shift(acc_i, 9), 16));
    uq = int'(sat(round_shift(acc_q, 9), 16));
  endfunction

  // ------------------------------------------------------------------
  // Low-pass filter
  // ------------------------------------------------------------------

  function automatic int lowpass_tap(int k);
    int half [12] = '{-83, -159, -210, -168, 43, 480, 1153, 2010, 2933, 3765, 4344, 4552};
    return (k < 12) ? half[k] : half[22 - k];
  endfunction

  // ------------------------------------------------------------------
  // Analysis filter, the low-pass applied twice
  // ------------------------------------------------------------------

  localparam int ANALYSIS_TAPS  = 43;
  localparam int ANALYSIS_DELAY = 21;
  localparam int ANALYSIS_SHIFT = 16;

  function automatic int analysis_tap(int t);
    int half [22] = '{2, 4, 6, 6, -1, -20, -56, -108, -168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304,
                      5369, 6254, 6840, 7044};
    return (t < 22) ? half[t] : half[42 - t];
  endfunction

  // ------------------------------------------------------------------
  // Identification: capture, analysis and LMS of one pass
  // ------------------------------------------------------------------

  // Error of one captured pair against the inverse loop gain
  function automatic void capture_error(int xi, int xq, int yi, int yq, logic [31:0] gain,
                                        output int ei, output int eq);
    longint hi;
    longint hq;
    longint ti;
    longint tq;
    hi = longint'($signed(gain[15:0]));
    hq = longint'($signed(gain[31:16]));
    ti = hi * yi - hq * yq;
    tq = hi * yq + hq * yi;
    ei = int'(sat(round_shift(ti, 14) - xi, 16));
    eq = int'(sat(round_shift(tq, 14) - xq, 16));
  endfunction

  // Loop gain estimate over one capture; returns 0 when the power sum is 0
  function automatic bit gain_estimate(int xi [CAPTURE_LEN], int xq [CAPTURE_LEN],
                                       int yi [CAPTURE_LEN], int yq [CAPTURE_LEN],
                                       output logic [31:0] gain);
    longint sum_a;
    longint sum_b;
    longint sum_p;
    longint ratio_i;
    longint ratio_q;
    sum_a = 0;
    sum_b = 0;
    sum_p = 0;
    for (int n = 0; n < CAPTURE_LEN; n++) begin
      sum_a += longint'(xi[n]) * yi[n] + longint'(xq[n]) * yq[n];
      sum_b += longint'(xq[n]) * yi[n] - longint'(xi[n]) * yq[n];
      sum_p += longint'(yi[n]) * yi[n] + longint'(yq[n]) * yq[n];
    end
    gain = 32'h0;
    if (sum_p == 0) return 1'b0;
    ratio_i = (sum_a <<< 14) / sum_p;
    ratio_q = (sum_b <<< 14) / sum_p;
    gain    = {16'(sat(ratio_q, 16)), 16'(sat(ratio_i, 16))};
    return 1'b1;
  endfunction

  // Analysis filter bank of one lane: mix into the subband, filter and keep every fourth output.
  // The filter history is empty at the start of a read and the stream is zero after its end.
  function automatic void decimate(int ai [CAPTURE_LEN], int aq [CAPTURE_LEN], logic [23:0] freq,
                                   output int di [DECIM_LEN], output int dq [DECIM_LEN]);
    int mi [CAPTURE_LEN];
    int mq [CAPTURE_LEN];
    int n;
    longint sum_i;
    longint sum_q;
    logic [23:0] phase;
    phase = 24'h0;
    for (int s = 0; s < CAPTURE_LEN; s++) begin
      mix_down(ai[s], aq[s], phase, mi[s], mq[s]);
      phase = phase + freq;
    end
    for (int k = 0; k < DECIM_LEN; k++) begin
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < ANALYSIS_TAPS; t++) begin
        n = 4 * k + ANALYSIS_DELAY - t;
        if (n >= 0 && n < CAPTURE_LEN) begin
          sum_i += longint'(analysis_tap(t)) * mi[n];
          sum_q += longint'(analysis_tap(t)) * mq[n];
        end
      end
      di[k] = int'(sat(round_shift(sum_i, ANALYSIS_SHIFT), 16));
      dq[k] = int'(sat(round_shift(sum_q, ANALYSIS_SHIFT), 16));
    end
  endfunction

  // Delayed LMS of one subband; terms a[k] and error e are decimated, 16 bits.
  // Returns the increments, 24 bits per rail, index 2k+r.
  function automatic void lms_increment(int ai [3][DECIM_LEN], int aq [3][DECIM_LEN],
                                        int ei [DECIM_LEN], int eq [DECIM_LEN], int step,
                                        int iterations, output longint delta [6]);
    longint history [4][6];
    longint sum_i;
    longint sum_q;
    longint ri;
    longint rq;
    longint gi;
    longint gq;
    longint wi;
    longint wq;
    longint stale [6];
    int j;
    for (int index = 0; index < 6; index++) delta[index] = 0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int index = 0; index < 6; index++) history[slot][index] = 0;
    end

    // history[j & 3] holds the increments after the updates of samples 0..j-1
    for (int it = 0; it < iterations; it++) begin
      for (int k = 0; k < DECIM_LEN; k++) begin
        j = it * DECIM_LEN + k;
        for (int index = 0; index < 6; index++) history[j & 3][index] = delta[index];

        // Residual with the increments after updates 0..j-4
        for (int index = 0; index < 6; index++) begin
          stale[index] = (j >= 3) ? history[(j - 3) & 3][index] : 0;
        end
        sum_i = longint'(ei[k]) <<< 21;
        sum_q = longint'(eq[k]) <<< 21;
        for (int term = 0; term < 3; term++) begin
          wi    = stale[2 * term];
          wq    = stale[2 * term + 1];
          sum_i = sum_i + wi * ai[term][k] - wq * aq[term][k];
          sum_q = sum_q + wi * aq[term][k] + wq * ai[term][k];
        end
        ri = sat(round_shift(sum_i, 19), 18);
        rq = sat(round_shift(sum_q, 19), 18);

        // Update of the current increments
        for (int term = 0; term < 3; term++) begin
          gi = ri * ai[term][k] + rq * aq[term][k];
          gq = rq * ai[term][k] - ri * aq[term][k];
          delta[2 * term]     = sat(delta[2 * term] - round_shift(gi, 3 + step), 24);
          delta[2 * term + 1] = sat(delta[2 * term + 1] - round_shift(gq, 3 + step), 24);
        end
      end
    end
  endfunction

  // New stored set from the old one and the increments; the subband-1 fields are kept
  function automatic set_t apply_increment(set_t old_set, longint delta [6]);
    set_t result;
    result = old_set;
    for (int index = 0; index < 6; index++) begin
      result[20 * index +: 20] = 20'(sat(longint'(set_field(old_set, index)) + ((delta[index] + 8) >>> 4), 20));
    end
    return result;
  endfunction

endpackage
