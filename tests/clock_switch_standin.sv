// ------------------------------------------------------------------
// clock_switch_standin.sv  Plain clock multiplexer, a known bad switch
// ------------------------------------------------------------------

module clock_switch_standin (
  input  logic clk_rf,
  input  logic clk_bb,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic clk_sel,
  input  logic drained,
  output logic clk,
  output logic rst_core_n,
  output logic run
);

  // Switching with no handshake cuts the running phase short
  assign clk        = test_mode ? scan_clk : clk_sel ? clk_bb : clk_rf;
  assign rst_core_n = rst_n;
  assign run        = rst_n;

endmodule
