// the kit's sequential models update through primitives in the same region as the
// gates of the clock path, so at zero delay a flop behind a clock gate or the clock mux
// can capture the new value of its predecessor; these update through nonblocking
// assignments instead

`timescale 1ns / 1ps

`define SCAN_FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

`define FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= !D; \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define RESET_FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= !D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
