// ------------------------------------------------------------------
// dpd_lms_increment.sv  Increment accumulator of one term and subband
// ------------------------------------------------------------------

module dpd_lms_increment (
  input  logic               clk,
  input  logic               acc_clk,
  input  logic               clear,
  input  logic               load,
  input  logic signed [24:0] shifted_i,
  input  logic signed [24:0] shifted_q,
  input  logic [39:0]        stored,
  output logic [39:0]        updated,
  output logic signed [23:0] increment_i,
  output logic signed [23:0] increment_q
);

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value[25:23] == {3{value[25]}}) begin
      return value[23:0];
    end
    return {value[25], {23{~value[25]}}};
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
    if (value[21:19] == {3{value[21]}}) begin
      return value[19:0];
    end
    return {value[21], {19{~value[21]}}};
  endfunction

  // Stored value plus the increment rounded from 2^-21 to 2^-17
  function automatic logic signed [23:0] merge(input logic signed [19:0] stored_value,
                                               input logic signed [23:0] increment);
    logic signed [20:0] rounded;
    rounded = 21'((25'(increment) + 25'sd8) >>> 4);
    return 24'(saturate20(22'(stored_value) + 22'(rounded)));
  endfunction

  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;

  // The accumulator clock runs only for this subband's updates, the clear and the load
  always_ff @(posedge acc_clk) begin
    if (clear) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (load) begin
      acc_i <= merge(stored[19:0], acc_i);
      acc_q <= merge(stored[39:20], acc_q);
    end else begin
      acc_i <= saturate24(26'(acc_i) - 26'(shifted_i));
      acc_q <= saturate24(26'(acc_q) - 26'(shifted_q));
    end
  end

  // Increment register, the last stage of the update loop. It holds the
  // complement, which the kit's flops give without an inverter.
  logic signed [23:0] increment_i_n;
  logic signed [23:0] increment_q_n;

  always_ff @(posedge clk) begin
    increment_i_n <= ~acc_i;
    increment_q_n <= ~acc_q;
  end

  assign increment_i = ~increment_i_n;
  assign increment_q = ~increment_q_n;

  assign updated = {acc_q[19:0], acc_i[19:0]};

endmodule
