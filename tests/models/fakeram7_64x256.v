// ----------------------------------------------------------------------------
// fakeram7_64x256.v - SRAM macro model for gate-level simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Read data change CBT_CLOCK_TO_Q after the edge, through the output commit
// of seq_cells.v (read first), so that a flop behind a clock gate still takes
// the previous read.
module fakeram7_64x256 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input          clk;
  input          ce_in;
  input          we_in;
  input  [5:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;

  reg [255:0] memory [64];
  reg [255:0] read_data;
  reg [255:0] rd_out;
  realtime    changed;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      read_data <= memory[addr_in];
      `CBT_CAPTURE
    end
  end

  `CBT_COMMIT(rd_out, read_data)

endmodule
