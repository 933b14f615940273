// ------------------------------------------------------------------
// dpd_capture_error.sv  Observation error against the scaled input
// ------------------------------------------------------------------

module dpd_capture_error (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        shift_enable,
  input  logic [31:0] gain,
  input  logic [15:0] xa_i,
  input  logic [15:0] xa_q,
  input  logic [15:0] ya_i,
  input  logic [15:0] ya_q,
  output logic [15:0] e_i,
  output logic [15:0] e_q
);

  // The operands arrive registered one cycle after the aligned sample. Byte products,
  // sum and error take three stages, and the delay brings the error to the basis terms
  // ten cycles after the aligned sample.
  localparam int DELAY = 6;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  logic               shift_clk;

  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic signed [7:0]  y_i_high;
  logic signed [7:0]  y_q_high;
  logic signed [8:0]  y_i_low;
  logic signed [8:0]  y_q_low;

  logic signed [24:0] t_i_high;
  logic signed [24:0] t_i_low;
  logic signed [24:0] t_q_high;
  logic signed [24:0] t_q_low;
  logic [31:0]        x_d1;

  logic signed [18:0] t_i_next;
  logic signed [18:0] t_q_next;
  logic signed [18:0] t_i;
  logic signed [18:0] t_q;
  logic signed [15:0] x_i_d2;
  logic signed [15:0] x_q_d2;

  logic signed [19:0] e_i_full;
  logic signed [19:0] e_q_full;

  // ------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Complex product, byte stage
  // ------------------------------------------------------------------

  // The gain is copied next to the products, so that its fan-out stays local. The
  // copy is one cycle late, as are the operands.
  always_ff @(posedge clk) begin
    h_i <= gain[15:0];
    h_q <= gain[31:16];
  end

  // The observation is split into a signed high byte and an unsigned low byte.
  assign y_i_high = ya_i[15:8];
  assign y_q_high = ya_q[15:8];
  assign y_i_low  = {1'b0, ya_i[7:0]};
  assign y_q_low  = {1'b0, ya_q[7:0]};

  dpd_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // t_i = hi*yi - hq*yq, t_q = hi*yq + hq*yi
  always_ff @(posedge shift_clk) begin
    t_i_high <= h_i * y_i_high - h_q * y_q_high;
    t_i_low  <= h_i * y_i_low - h_q * y_q_low;
    t_q_high <= h_i * y_q_high + h_q * y_i_high;
    t_q_low  <= h_i * y_q_low + h_q * y_i_low;
    x_d1     <= {xa_q, xa_i};
  end

  // ------------------------------------------------------------------
  // Sum, rounding and error
  // ------------------------------------------------------------------

  assign t_i_next = 19'(((33'(t_i_high) <<< 8) + 33'(t_i_low) + 33'sd8192) >>> 14);
  assign t_q_next = 19'(((33'(t_q_high) <<< 8) + 33'(t_q_low) + 33'sd8192) >>> 14);

  assign e_i_full = 20'(t_i) - 20'(x_i_d2);
  assign e_q_full = 20'(t_q) - 20'(x_q_d2);

  always_ff @(posedge shift_clk) begin
    t_i    <= t_i_next;
    t_q    <= t_q_next;
    x_i_d2 <= x_d1[15:0];
    x_q_d2 <= x_d1[31:16];
  end

  dpd_delay_line #(
    .STAGES (DELAY + 1),
    .WIDTH  (32)
  ) u_error_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .advance    (shift_enable),
    .data_in    ({sat16(e_q_full), sat16(e_i_full)}),
    .data_out   ({e_q, e_i})
  );

endmodule
