// ------------------------------------------------------------------
// line_stale_track.sv  Stale words of one circular delay line
// ------------------------------------------------------------------

// The flags are kept by pointer value, so the line's geometry is not needed,
// and a pointer that wraps early or late is followed as it runs.
module line_stale_track (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       advance,
  input  logic [5:0] pointer,
  input  logic       source_stale,
  output logic       out_stale
);

  logic [63:0] entry_stale = '1;
  logic        word_stale  = 1'b1;

  // A word written at the reset edge or by a shift is stale too.
  always_ff @(posedge clk) begin
    if (scan_en || !rst_core_n) begin
      entry_stale <= '1;
      word_stale  <= 1'b1;
    end else if (advance) begin
      word_stale           <= entry_stale[pointer];
      entry_stale[pointer] <= source_stale;
    end
  end

  assign out_stale = word_stale;

endmodule
