// ----------------------------------------------------------------------------
// seq_cells.v - sequential and physical cells for gate-level simulation
// ----------------------------------------------------------------------------

// The library's own sequential models take their clock and data through
// timing-check wires, which Verilator leaves undriven, so those cells are
// written here for the three Vt flavours.

`define CBT_DFF(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define CBT_DFF_Q(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(posedge CLK) Q <= D; \
endmodule

`define CBT_DFF_ASYNC(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
  end \
endmodule

`define CBT_SCAN_DFF(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CBT_LATCH_HIGH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always_latch if (CLK) Q = D; \
endmodule

`define CBT_LATCH_LOW(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always_latch if (!CLK) Q = D; \
endmodule

`define CBT_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define CBT_EMPTY(name) \
module name; \
endmodule

`define CBT_SEQ_CELLS(vt) \
`CBT_DFF(DFFHQNx1_ASAP7_75t_``vt) \
`CBT_DFF(DFFHQNx2_ASAP7_75t_``vt) \
`CBT_DFF(DFFHQNx3_ASAP7_75t_``vt) \
`CBT_DFF_Q(DFFHQx4_ASAP7_75t_``vt) \
`CBT_DFF_ASYNC(DFFASRHQNx1_ASAP7_75t_``vt) \
`CBT_SCAN_DFF(SDFHx1_ASAP7_75t_``vt) \
`CBT_SCAN_DFF(SDFHx2_ASAP7_75t_``vt) \
`CBT_SCAN_DFF(SDFHx3_ASAP7_75t_``vt) \
`CBT_SCAN_DFF(SDFHx4_ASAP7_75t_``vt) \
`CBT_LATCH_HIGH(DHLx1_ASAP7_75t_``vt) \
`CBT_LATCH_HIGH(DHLx2_ASAP7_75t_``vt) \
`CBT_LATCH_HIGH(DHLx3_ASAP7_75t_``vt) \
`CBT_LATCH_LOW(DLLx1_ASAP7_75t_``vt) \
`CBT_LATCH_LOW(DLLx2_ASAP7_75t_``vt) \
`CBT_LATCH_LOW(DLLx3_ASAP7_75t_``vt) \
`CBT_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CBT_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CBT_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CBT_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CBT_CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`CBT_EMPTY(TAPCELL_ASAP7_75t_``vt) \
`CBT_EMPTY(FILLER_ASAP7_75t_``vt) \
`CBT_EMPTY(FILLERxp5_ASAP7_75t_``vt) \
`CBT_EMPTY(DECAPx1_ASAP7_75t_``vt) \
`CBT_EMPTY(DECAPx2_ASAP7_75t_``vt) \
`CBT_EMPTY(DECAPx4_ASAP7_75t_``vt) \
`CBT_EMPTY(DECAPx6_ASAP7_75t_``vt) \
`CBT_EMPTY(DECAPx10_ASAP7_75t_``vt)

`CBT_SEQ_CELLS(R)
`CBT_SEQ_CELLS(L)
`CBT_SEQ_CELLS(SL)
