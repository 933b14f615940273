// ------------------------------------------------------------------
// clock_switch_tb.sv  Source switching test of the core clock root
// ------------------------------------------------------------------

module clock_switch_tb #(
  parameter bit STANDIN = 1'b0
);

  // ------------------------------------------------------------------
  // Periods and limits
  // ------------------------------------------------------------------

  localparam real PERIOD_RF   = 0.94118;
  localparam real PERIOD_BB   = 2.03451;
  localparam real PERIOD_SCAN = 10.0;
  localparam real MIN_PHASE   = 0.47;
  localparam int  SWITCHES    = 16;

  // ------------------------------------------------------------------
  // Sources and controls
  // ------------------------------------------------------------------

  logic clk_rf;
  logic clk_bb;
  logic scan_clk;
  logic test_mode;
  logic rst_n;
  logic clk_sel;
  logic drained;
  wire  clk;
  wire  rst_core_n;
  wire  run;

  initial begin
    clk_rf = 1'b0;
    forever #(PERIOD_RF / 2.0) clk_rf = ~clk_rf;
  end

  initial begin
    clk_bb = 1'b0;
    #0.291;
    forever #(PERIOD_BB / 2.0) clk_bb = ~clk_bb;
  end

  initial begin
    scan_clk = 1'b0;
    #1.37;
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------
  // Clock unit, or a plain multiplexer that must fail
  // ------------------------------------------------------------------

  if (STANDIN) begin : g_standin
    clock_switch_standin u_clock (
      .clk_rf     (clk_rf),
      .clk_bb     (clk_bb),
      .scan_clk   (scan_clk),
      .test_mode  (test_mode),
      .rst_n      (rst_n),
      .clk_sel    (clk_sel),
      .drained    (drained),
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .run        (run)
    );
  end else begin : g_clock
    dpd_clock u_clock (
      .clk_rf     (clk_rf),
      .clk_bb     (clk_bb),
      .scan_clk   (scan_clk),
      .test_mode  (test_mode),
      .rst_n      (rst_n),
      .clk_sel    (clk_sel),
      .drained    (drained),
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .run        (run)
    );
  end

  // ------------------------------------------------------------------
  // Core side: an output buffer that empties once run falls
  // ------------------------------------------------------------------

  int          held;
  logic [31:0] random_state;

  always @(posedge clk) begin
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    if (!rst_core_n) held = 0;
    else if (run) held = int'(random_state[17:16] % 3);
    else if (held > 0 && random_state[20]) held--;
    drained <= held == 0;
  end

  // ------------------------------------------------------------------
  // Root pulse widths and periods
  // ------------------------------------------------------------------

  int      failures;
  bit      watch;
  realtime last_rise;
  realtime last_fall;
  realtime min_high;
  realtime min_low;
  int      rises;
  int      run_rises;
  bit      active_sel;
  real     expected;

  task automatic report(string message);
    failures++;
    if (failures <= 10) $display("[%0t] FAIL: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (watch && last_fall > 0.0 && $realtime - last_fall < MIN_PHASE - 0.0005) begin
      report($sformatf("low phase of %0.3f ns at the clock root", $realtime - last_fall));
    end
    if ($realtime - last_fall < min_low && last_fall > 0.0) min_low = $realtime - last_fall;

    // With run high the root carries the source that was selected when run last fell
    if (watch && run && last_rise > 0.0) begin
      expected = test_mode ? PERIOD_SCAN : active_sel ? PERIOD_BB : PERIOD_RF;
      if ($realtime - last_rise > expected + 0.01 || $realtime - last_rise < expected - 0.01) begin
        report($sformatf("period %0.3f ns with run high, %0.3f ns expected", $realtime - last_rise, expected));
      end
      run_rises++;
    end
    if (!run) active_sel = clk_sel;
    last_rise = $realtime;
    rises++;
  end

  always @(negedge clk) begin
    if (watch && $realtime - last_rise < MIN_PHASE - 0.0005) begin
      report($sformatf("high pulse of %0.3f ns at the clock root", $realtime - last_rise));
    end
    if ($realtime - last_rise < min_high) min_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic wait_run(int limit_ns, string when);
    realtime start;
    start = $realtime;
    while (run !== 1'b1 && $realtime - start < limit_ns) #1;
    if (run !== 1'b1) report($sformatf("run did not return within %0d ns %s", limit_ns, when));
  endtask

  initial begin
    failures     = 0;
    watch        = 1'b0;
    last_rise    = 0.0;
    last_fall    = 0.0;
    min_high     = 1.0e9;
    min_low      = 1.0e9;
    rises        = 0;
    run_rises    = 0;
    active_sel   = 1'b0;
    held         = 0;
    random_state = 32'h2545_F491;
    drained      = 1'b1;
    test_mode    = 1'b0;
    clk_sel      = 1'b0;
    rst_n        = 1'b1;
    #0.4;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    wait_run(500, "after reset");
    watch = 1'b1;

    // Switches at scattered phases, each select held for well over 64 slow cycles
    for (int turn = 0; turn < SWITCHES; turn++) begin
      #(200.0 + 13.7 * real'(turn) + 0.173 * real'(turn * turn));
      clk_sel = ~clk_sel;
      #5;
      wait_run(1000, $sformatf("after switch %0d", turn + 1));
    end
    #300;

    // Test mode: the root carries scan_clk
    watch = 1'b0;
    rst_n = 1'b0;
    #3;
    test_mode = 1'b1;
    #30;
    rst_n = 1'b1;
    #30;
    watch = 1'b1;
    wait_run(1000, "in test mode");
    #400;

    $display("clock root: %0d rising edges, %0d with run high, shortest high %0.3f ns, shortest low %0.3f ns",
             rises, run_rises, min_high, min_low);
    if (STANDIN) $display("device: plain multiplexer stand-in, expected to fail");
    else $display("device: dpd_clock");
    if (failures == 0 && run_rises > 1000) $display("CLOCK SWITCH PASS");
    else $display("CLOCK SWITCH FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    #60000;
    $display("CLOCK SWITCH FAIL (watchdog)");
    $finish;
  end

endmodule
