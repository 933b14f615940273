// ------------------------------------------------------------------
// dpd_regfile_128x64.sv  Two-port register file wrapper, 128x64
// ------------------------------------------------------------------

module dpd_regfile_128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
