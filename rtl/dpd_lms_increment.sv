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

  // Accumulate and saturate as a carry-select sum: the low 12 bits, and the upper 14 bits
  // for both carries into them, each with its own overflow test, so that the low carry
  // only picks a finished result. The upper sum with a carry is written as ~(~a + b),
  // which keeps synthesis from folding the two upper sums into one adder behind the low
  // carry. The clamp needs no sum, because only a negative gradient can push the
  // increment over the top and only a positive one under it.
  function automatic logic signed [23:0] accumulate(input logic signed [23:0] increment,
                                                    input logic signed [24:0] gradient);
    logic [25:0] augend;
    logic [25:0] subtrahend;
    logic [12:0] low;
    logic [13:0] high_0;
    logic [13:0] high_1;
    logic        over_0;
    logic        over_1;
    logic [23:0] clamp;
    logic [11:0] upper_0;
    logic [11:0] upper_1;
    logic        over;
    augend     = 26'(increment);
    subtrahend = 26'(gradient);
    low        = {1'b0, augend[11:0]} + {1'b0, ~subtrahend[11:0]} + 13'd1;
    high_0     = augend[25:12] + ~subtrahend[25:12];
    high_1     = ~(~augend[25:12] + subtrahend[25:12]);
    over_0     = high_0[13:11] != 3'b000 && high_0[13:11] != 3'b111;
    over_1     = high_1[13:11] != 3'b000 && high_1[13:11] != 3'b111;
    clamp      = gradient[24] ? 24'h7fffff : 24'h800000;
    upper_0    = over_0 ? clamp[23:12] : high_0[11:0];
    upper_1    = over_1 ? clamp[23:12] : high_1[11:0];
    over       = low[12] ? over_1 : over_0;
    return {low[12] ? upper_1 : upper_0, over ? clamp[11:0] : low[11:0]};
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
      acc_i <= accumulate(acc_i, shifted_i);
      acc_q <= accumulate(acc_q, shifted_q);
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
