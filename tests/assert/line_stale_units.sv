// ------------------------------------------------------------------
// line_stale_units.sv  Consumers of the circular lines, stale checks
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Basis generator
// ------------------------------------------------------------------

// Flags for the words that the terms are made of, stage by stage. The first
// line feeds the second, so a stale word stays stale through both.
module line_stale_basis (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       en,
  input  logic [5:0] input_pointer,
  input  logic [5:0] term_pointer
);

  logic stage4_stale;
  logic stage8_stale;
  logic power_stale   = 1'b0;
  logic m2_stale [6:8] = '{default: 1'b0};
  logic square_stale  = 1'b0;
  logic m4_stale      = 1'b0;
  logic cubic_stale   = 1'b0;
  logic fifth_stale   = 1'b0;
  logic phi1_stale    = 1'b0;
  logic phi2_stale    = 1'b0;
  logic phi3_stale    = 1'b0;

  line_stale_track u_input (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .advance      (en),
    .pointer      (input_pointer),
    .source_stale (1'b0),
    .out_stale    (stage4_stale)
  );

  line_stale_track u_term (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .advance      (en),
    .pointer      (term_pointer),
    .source_stale (stage4_stale),
    .out_stale    (stage8_stale)
  );

  // Stages 5 to 11, on the generator's own clock gate
  always_ff @(posedge clk) begin
    if (en || scan_en) begin
      power_stale  <= stage4_stale;
      m2_stale[6]  <= power_stale;
      m2_stale[7]  <= m2_stale[6];
      m2_stale[8]  <= m2_stale[7];
      square_stale <= m2_stale[6];
      m4_stale     <= square_stale;
      cubic_stale  <= stage8_stale | m2_stale[8];
      fifth_stale  <= stage8_stale | m4_stale;
      phi1_stale   <= cubic_stale;
      phi2_stale   <= fifth_stale;
      phi3_stale   <= phi1_stale;
    end
  end

endmodule

// ------------------------------------------------------------------
// Single lines
// ------------------------------------------------------------------

module line_stale_single (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       advance,
  input  logic [5:0] pointer
);

  logic out_stale;

  line_stale_track u_line (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .advance      (advance),
    .pointer      (pointer),
    .source_stale (1'b0),
    .out_stale    (out_stale)
  );

endmodule

// ------------------------------------------------------------------
// Main path, taken at the converter buffer
// ------------------------------------------------------------------

// Bound into the actuator. The main delay, the main basis generator and the
// converter buffer are its siblings, found by upward names.
module line_stale_actuator #(
  parameter int SUBBANDS = 1,
  parameter int TAPS     = 23
) (
  input  logic clk,
  input  logic advance,
  input  logic correct
);

  // A word read at stage 10 reaches stage 35 after 24 advances and stays in
  // the low-pass taps for TAPS - 1 more. The window starts at the read, not
  // 24 advances later, to keep it on the safe side.
  localparam int PATH_MEMORY = (35 - 10 - 1) + (TAPS - 1);

  logic [SUBBANDS-1:0] index_stale;
  logic                phi_stale;
  logic                entering_stale;
  logic [7:0]          since_stale = 8'hff;
  logic                path_stale;
  logic                main_stale  = 1'b0;
  logic                sum_stale   = 1'b0;
  logic                x34_stale;
  logic                push;

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_subband_index
    assign index_stale[s] = g_subband[s].u_subband.u_nco.u_line_stale.out_stale;
  end

  assign phi_stale = u_basis_main.u_line_stale.phi1_stale | u_basis_main.u_line_stale.phi2_stale
                   | u_basis_main.u_line_stale.phi3_stale;
  assign x34_stale = u_main_delay.u_line_stale.out_stale;
  assign push      = u_dac_out.push;

  // Advances since a stale word last entered the correction path
  assign entering_stale = phi_stale | (|index_stale);
  assign path_stale     = (since_stale < 8'(PATH_MEMORY));

  // Stage 35 takes x34 on every advance, the correction only when correct
  always_ff @(posedge clk) begin
    if (advance) begin
      since_stale <= entering_stale ? 8'd0 : (since_stale == 8'hff) ? since_stale : since_stale + 8'd1;
      main_stale  <= x34_stale;
      sum_stale   <= correct & path_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      assert (!main_stale)
        else $error("LINE STALE: a stale word of the main delay line reached the converter buffer");
      assert (!sum_stale)
        else $error("LINE STALE: a stale word of a correction path line reached the converter buffer");
    end
  end

  // Counts for +line_stale_report, which show that stale words were read
  int stale_reads = 0;
  int pushes      = 0;

  always_ff @(posedge clk) begin
    if (advance && (x34_stale || entering_stale)) begin
      stale_reads <= stale_reads + 1;
    end
    if (push) begin
      pushes <= pushes + 1;
    end
  end

  final begin
    if ($test$plusargs("line_stale_report")) begin
      $display("LINE STALE REPORT %m: %0d advances with a stale word read, %0d converter pushes",
               stale_reads, pushes);
    end
  end

endmodule

// ------------------------------------------------------------------
// Identification path, taken at the capture bank write
// ------------------------------------------------------------------

// Bound into the capture unit. Its error line is below it, the capture
// basis generator is a sibling.
module line_stale_capture (
  input  logic        clk,
  input  logic        pipeline_active,
  input  logic        write_valid,
  input  logic [3:0]  write_select
);

  logic error_stale;
  logic phi_stale;

  assign error_stale = u_error.u_line_stale.out_stale;
  assign phi_stale   = u_basis_capture.u_line_stale.phi1_stale | u_basis_capture.u_line_stale.phi2_stale
                     | u_basis_capture.u_line_stale.phi3_stale;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      assert (!error_stale)
        else $error("LINE STALE: a stale word of the capture error line was written to capture bank RAM %b",
                    write_select);
      assert (!phi_stale)
        else $error("LINE STALE: a stale word of the capture basis lines was written to capture bank RAM %b",
                    write_select);
    end
  end

  // Counts for +line_stale_report
  int stale_reads = 0;
  int writes      = 0;

  always_ff @(posedge clk) begin
    if (pipeline_active && (error_stale || phi_stale)) begin
      stale_reads <= stale_reads + 1;
    end
    if (write_valid) begin
      writes <= writes + 1;
    end
  end

  final begin
    if ($test$plusargs("line_stale_report")) begin
      $display("LINE STALE REPORT %m: %0d advances with a stale word read, %0d capture writes",
               stale_reads, writes);
    end
  end

endmodule
