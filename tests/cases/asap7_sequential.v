// zero-delay models of the ASAP7 sequential cells
// The kit's models use UDP tables, which Verilator does not take, and their
// outputs change in the active region, so a flop behind a deeper clock branch
// sees its neighbour's new value. These update by non-blocking assignment.
// Each flop takes its clock through a buf of its own, because Icarus
// elaborates 100,000 events on one clock net in quadratic time.

`define FLOP_QN(cell) \
module cell (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  wire clock; \
  buf (clock, CLK); \
  always @(posedge clock) QN <= ~D; \
endmodule

`define FLOP_Q(cell) \
module cell (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  wire clock; \
  buf (clock, CLK); \
  always @(posedge clock) Q <= D; \
endmodule

`define SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  wire clock; \
  buf (clock, CLK); \
  always @(posedge clock) QN <= ~(SE ? SI : D); \
endmodule

`define LATCH_LOW(cell) \
module cell (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (!CLK) Q = D; \
endmodule

`define LATCH_HIGH(cell) \
module cell (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK) Q = D; \
endmodule

`define CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R)
`FLOP_Q(DFFHQx4_ASAP7_75t_R)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`LATCH_LOW(DLLx1_ASAP7_75t_R)
`LATCH_LOW(DLLx2_ASAP7_75t_R)
`LATCH_LOW(DLLx3_ASAP7_75t_R)
`LATCH_HIGH(DHLx1_ASAP7_75t_R)
`LATCH_HIGH(DHLx2_ASAP7_75t_R)
`LATCH_HIGH(DHLx3_ASAP7_75t_R)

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
