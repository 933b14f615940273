// ------------------------------------------------------------------
// scan_cells.sv  Flop and clock gate models for netlist simulation
// ------------------------------------------------------------------

// The kit's flops are tables that update in the active region, so under
// Verilator a flop behind a buffered clock branch took its neighbour's new
// value. These models update nonblocking, whatever the depth of their clock.

`timescale 1ns/1ps

`define SCAN_FLOP(cell) \
module cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= SE ? !SI : !D; \
endmodule

`define PLAIN_FLOP(cell) \
module cell (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= !D; \
endmodule

// SETN clears the inverted state and wins over RESETN
`define SET_RESET_FLOP(cell) \
module cell (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= !D; \
endmodule

// The enable is latched while CLK is low, as in the model of the RTL's gate
`define CLOCK_GATE(cell) \
module cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define EMPTY_CELL(cell) \
module cell; \
endmodule

// ------------------------------------------------------------------
// Scan flops
// ------------------------------------------------------------------

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// ------------------------------------------------------------------
// Flops kept off the chains
// ------------------------------------------------------------------

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)

// ------------------------------------------------------------------
// Macro clock gates sized by the tree stage
// ------------------------------------------------------------------

`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)

// ------------------------------------------------------------------
// Physical cells
// ------------------------------------------------------------------

`EMPTY_CELL(TAPCELL_ASAP7_75t_L)
`EMPTY_CELL(TAPCELL_ASAP7_75t_SL)
`EMPTY_CELL(FILLER_ASAP7_75t_L)
`EMPTY_CELL(FILLERxp5_ASAP7_75t_L)
`EMPTY_CELL(DECAPx1_ASAP7_75t_L)
`EMPTY_CELL(DECAPx2_ASAP7_75t_L)
`EMPTY_CELL(DECAPx4_ASAP7_75t_L)
`EMPTY_CELL(DECAPx6_ASAP7_75t_L)
`EMPTY_CELL(DECAPx10_ASAP7_75t_L)
`EMPTY_CELL(FILLER_ASAP7_75t_SL)
`EMPTY_CELL(FILLERxp5_ASAP7_75t_SL)
`EMPTY_CELL(DECAPx1_ASAP7_75t_SL)
`EMPTY_CELL(DECAPx2_ASAP7_75t_SL)
`EMPTY_CELL(DECAPx4_ASAP7_75t_SL)
`EMPTY_CELL(DECAPx6_ASAP7_75t_SL)
`EMPTY_CELL(DECAPx10_ASAP7_75t_SL)
