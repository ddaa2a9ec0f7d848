// ----------------------------------------------------------------------------
// cbt_reset_sync.sv - asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module cbt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // Copies fed from one reset would otherwise be merged in synthesis
  (* keep *) logic stage_1;
  (* keep *) logic stage_2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan controls reset directly
  assign sync_rst_n = test_mode ? async_rst_n : stage_2;

endmodule
