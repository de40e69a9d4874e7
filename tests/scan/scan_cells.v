//------------------------------------------------------------------------------
// scan_cells.v
// Zero-delay sequential cells for the scan shift bench
//------------------------------------------------------------------------------

`timescale 1ns/10ps

// The kit's flop models update QN through a UDP in the same step as the clock
// edge. Behind a clock tree of zero-delay buffers, a flop on a deeper branch
// then samples its neighbour's new value and the chain loses a bit. These
// models update through nonblocking assignments, which take effect only
// after every branch of the tree has seen the edge.

//------------------------------------------------------------------------------
// Scan flops
//------------------------------------------------------------------------------

`define SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

//------------------------------------------------------------------------------
// Plain flops
//------------------------------------------------------------------------------

`define FLOP_QN(name, edge) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge CLK) Q <= D; \
endmodule

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

//------------------------------------------------------------------------------
// Latches
//------------------------------------------------------------------------------

`define LATCH(name, level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(*) if (CLK == level) Q <= D; \
endmodule

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

//------------------------------------------------------------------------------
// Clock gates
//------------------------------------------------------------------------------

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(*) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
