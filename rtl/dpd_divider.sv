// ------------------------------------------------------------------
// dpd_divider.sv  Serial divider for the loop gain estimate
// ------------------------------------------------------------------

module dpd_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ident_rst_n,
  input  logic        start,
  input  logic [41:0] numerator,
  input  logic [40:0] divisor,
  output logic [15:0] quotient,
  output logic        done,
  output logic        busy
);

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic        datapath_clk;

  logic        running;
  logic        finishing;
  logic [4:0]  step;
  logic        magnitude_step;
  logic        first_step;
  logic        last_step;

  logic        negative;
  logic [41:0] loaded;
  logic [41:0] magnitude;
  logic [39:0] remainder;
  logic [16:0] bits;
  logic [40:0] shifted;
  logic [40:0] difference;
  logic [40:0] kept_next;
  logic [40:0] taken_next;
  logic        fits;
  logic        take;
  logic        overflow;

  // ------------------------------------------------------------------
  // Step control
  // ------------------------------------------------------------------

  assign magnitude_step = (step == 5'd0);
  assign first_step     = (step == 5'd2);
  assign last_step      = (step == 5'd18);
  assign overflow       = first_step & fits;

  always_ff @(posedge clk) begin
    if (!ident_rst_n) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
      step      <= '0;
    end else begin
      finishing <= running & (last_step | overflow);
      done      <= finishing;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        running <= ~(last_step | overflow);
        step    <= step + 5'd1;
      end
    end
  end

  assign busy = running | finishing | done;

  // ------------------------------------------------------------------
  // Restoring division
  // ------------------------------------------------------------------

  // The numerator is loaded as it comes, made positive in step 0 one bit to the right,
  // and shifted into place by step 1, which forms the first trial difference. Step 2
  // only tests for overflow (|N| >= 4P), and steps 3 to 18 form the quotient of
  // |N| * 2^14 / P. The 14 low dividend bits are zero and are shifted in from the bit
  // register, which collects the quotient bits behind them. The trial difference always
  // lies within [-2^40, 2^40), so its bit 40 is the sign.
  //
  // Every step registers the next difference for both of its own outcomes, so that
  // the select never waits on a subtraction.
  assign loaded     = {remainder[37:0], bits[16:13]};
  assign magnitude  = negative ? -loaded : loaded;
  assign shifted    = {remainder, bits[16]};
  assign fits       = ~difference[40];
  assign take       = fits & (step > 5'd2);
  assign kept_next  = {shifted[39:0], bits[15]} - divisor;
  assign taken_next = {difference[39:0], bits[15]} - divisor;

  dpd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | running | finishing),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      negative  <= numerator[41];
      remainder <= {2'b0, numerator[41:4]};
      bits      <= {numerator[3:0], 13'h0};
    end else if (running & magnitude_step) begin
      remainder <= {2'b0, magnitude[41:4]};
      bits      <= {magnitude[3:0], 13'h0};
    end else if (running) begin
      remainder  <= take ? difference[39:0] : shifted[39:0];
      bits       <= overflow ? {17{1'b1}} : {bits[15:0], take};
      difference <= take ? taken_next : kept_next;
    end
  end

  // Truncation toward zero, then saturation to 16 bits
  always_ff @(posedge datapath_clk) begin
    if (finishing) begin
      if (negative) begin
        quotient <= (bits[15] & |bits[14:0]) ? 16'h8000 : -bits[15:0];
      end else begin
        quotient <= bits[15] ? 16'h7fff : bits[15:0];
      end
    end
  end

endmodule
