// ----------------------------------------------------------------------------
// seq_cells.v - sequential and physical cells for gate-level simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The library's own sequential models take their clock and data through
// timing-check wires, which Verilator leaves undriven, so those cells are
// written here for the three Vt flavours.

// Clock-to-output delay of flops, latches and the SRAM read port (ns).
// A gated clock can rise some evaluation steps after the clock it gates, and
// without this delay a flop behind the gate then takes the value that an
// ungated flop wrote at the same edge.
`define CBT_CLOCK_TO_Q 0.010

// ============================================================================
// Output commit
// ============================================================================
// A delayed assignment in each cell gives Verilator one coroutine per flop,
// and the slice's 11,500 flops then neither built nor ran in useful time, so
// the delay is scheduled once for all cells. A cell stamps each new value
// with its time and requests a commit, and the commit event that comes
// CBT_CLOCK_TO_Q later drives the outputs of the cells with that stamp.
package cbt_cell_outputs;
  bit      request = 1'b0;
  bit      commit  = 1'b0;
  realtime source  = 0.0;
endpackage

module cbt_output_commit;
  realtime last = -1.0;

  initial forever begin
    wait (cbt_cell_outputs::request);
    cbt_cell_outputs::request = 1'b0;
    if ($realtime != last) begin
      last = $realtime;
      fork
        begin
          automatic realtime stamp = $realtime;
          #(`CBT_CLOCK_TO_Q);
          cbt_cell_outputs::source = stamp;
          cbt_cell_outputs::commit = ~cbt_cell_outputs::commit;
        end
      join_none
    end
  end
endmodule

bind biggar_cbt cbt_output_commit u_output_commit ();

`define CBT_CAPTURE \
  changed = $realtime; \
  cbt_cell_outputs::request = 1'b1;

`define CBT_COMMIT(out, value) \
  always @(cbt_cell_outputs::commit) if (changed == cbt_cell_outputs::source) out = value;

// ============================================================================
// Cells
// ============================================================================
`define CBT_DFF(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  reg state; \
  realtime changed; \
  always @(posedge CLK) begin state <= ~D; `CBT_CAPTURE end \
  `CBT_COMMIT(QN, state) \
endmodule

`define CBT_DFF_Q(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  reg state; \
  realtime changed; \
  always @(posedge CLK) begin state <= D; `CBT_CAPTURE end \
  `CBT_COMMIT(Q, state) \
endmodule

`define CBT_DFF_ASYNC(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  reg state; \
  realtime changed; \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin \
    if (!RESETN) state <= 1'b1; \
    else if (!SETN) state <= 1'b0; \
    else state <= ~D; \
    `CBT_CAPTURE \
  end \
  `CBT_COMMIT(QN, state) \
endmodule

`define CBT_SCAN_DFF(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  reg state; \
  realtime changed; \
  always @(posedge CLK) begin state <= ~(SE ? SI : D); `CBT_CAPTURE end \
  `CBT_COMMIT(QN, state) \
endmodule

`define CBT_LATCH_HIGH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  reg state; \
  realtime changed; \
  always @(CLK or D) if (CLK) begin state = D; `CBT_CAPTURE end \
  `CBT_COMMIT(Q, state) \
endmodule

`define CBT_LATCH_LOW(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  reg state; \
  realtime changed; \
  always @(CLK or D) if (!CLK) begin state = D; `CBT_CAPTURE end \
  `CBT_COMMIT(Q, state) \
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
