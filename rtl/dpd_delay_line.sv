// ------------------------------------------------------------------
// dpd_delay_line.sv  Delay line as entries written in turn
// ------------------------------------------------------------------

module dpd_delay_line #(
  parameter int STAGES = 34,
  parameter int WIDTH  = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_core_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int                 ENTRIES = STAGES - 1;
  localparam int                 POINTER = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam logic [POINTER-1:0] LAST    = POINTER'(ENTRIES - 1);

  logic [POINTER-1:0] pointer;
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic               pointer_clk;
  logic               output_clk;

  // ------------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------------

  // The pointer alone takes the reset, so its gate also opens during reset,
  // and a reset clocks neither the entries nor the output register.
  dpd_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (advance | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_core_n) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= (pointer == LAST) ? '0 : pointer + POINTER'(1);
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The entry under the pointer still holds the word of ENTRIES advances before.
  always_ff @(posedge output_clk) begin
    data_out <= entry[pointer];
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    dpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (advance & (pointer == POINTER'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= data_in;
    end

    assign entry[index] = word;
  end

endmodule
