// ------------------------------------------------------------------
// line_part_check.sv  Invariants of one circular line against stages
// ------------------------------------------------------------------

module line_part_check #(
  parameter int STAGES  = 34,
  parameter int WIDTH   = 32,
  parameter int ENTRIES = 33,
  parameter int OFFSET  = 0,
  parameter int BIT     = 0,
  parameter int POINTER = (ENTRIES > 1) ? $clog2(ENTRIES) : 1
) (
  input  logic               clk,
  input  logic               rst_core_n,
  input  logic               advance,
  input  logic               reset_seen,
  input  logic [STAGES:1]    passed,
  input  logic [POINTER-1:0] pointer,
  input  logic [WIDTH-1:0]   entry [ENTRIES],
  input  logic [WIDTH-1:0]   stage [1:STAGES]
);

  // ------------------------------------------------------------------
  // Pointer as one hot
  // ------------------------------------------------------------------

  // The solver relates each entry to its stage through this copy of the
  // pointer, with no adder in between. With the pointer itself the induction
  // step of the 34-stage line took minutes.
  logic [ENTRIES-1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot <= ENTRIES'(1);
    end else if (advance) begin
      slot <= {slot[ENTRIES-2:0], slot[ENTRIES-1]};
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (slot != 0 && (slot & (slot - 1)) == 0);
      assert (int'(pointer) < ENTRIES);
      for (int index = 0; index < ENTRIES; index++) begin
        assert (slot[index] == (pointer == POINTER'(index)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // Entry k places behind the pointer holds stage OFFSET + k once that many
  // advances have passed. Each pair is named for its pointer value, so that
  // no index is computed.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int k = 1; k <= ENTRIES; k++) begin
        if (reset_seen && passed[OFFSET + k] && slot[(index + k) % ENTRIES]) begin
          assert (entry[index][BIT] == stage[OFFSET + k][BIT]);
        end
      end
    end
  end

endmodule
