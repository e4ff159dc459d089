// Two-state sequential cell models

// The kit's sequential models update their outputs in the active region, so
// that in a two-state simulator a flop behind a deeper clock branch captures
// the new value of its neighbour. These models update flops with nonblocking
// assignments instead. Names carry the LVT suffix and are renamed for SLVT.

`define SCAN_FLOP(name, clock_edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(clock_edge CLK) QN <= !(SE ? SI : D); \
endmodule

`define FLOP(name, clock_edge) \
module name (output reg QN, input D, input CLK); \
  always @(clock_edge CLK) QN <= !D; \
endmodule

`define LATCH(name, open_level) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK == open_level) Q = D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)

`FLOP(DFFHQNx1_ASAP7_75t_L, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_L, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_L, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_L, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_L, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_L, negedge)

`LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`LATCH(DLLx3_ASAP7_75t_L, 1'b0)
`LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`LATCH(DHLx3_ASAP7_75t_L, 1'b1)

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
