// ----------------------------------------------------------------------------
// scan_flush_tb.sv - shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      ALTERNATING  = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Both clocks share the shift clock, since no chain mixes them
`ifdef TOP_LEVEL
  biggar_cbt dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (1'b0),
    .cmd_data   (128'd0),
    .rpt_tready (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0)
  );
`else
  cbt_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bc_valid  (1'b0),
    .bc_start  (36'd0),
    .bc_blocks (16'd0),
    .bc_dirty  (1'b0),
    .ctl_valid (1'b0),
    .ctl_write (1'b0),
    .ctl_addr  (3'd0),
    .ctl_wdata (32'd0),
    .drn_ready (1'b0),
    .fti_valid (1'b0),
    .fti_last  (1'b0),
    .fti_data  (64'd0),
    .fto_ready (1'b0)
  );
`endif

  // --------------------------------------------------------------------------
  // Pattern and stream
  // --------------------------------------------------------------------------

  // Alternating bits first, then xorshift bits, one generator a chain. Each
  // line of the stream holds the bits driven for the next shift edge and
  // the outputs seen before it.
  int          cycles;
  string       stream_path;
  int          stream;
  logic [31:0] state [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_flush: +cycles=N is missing");
    end
    if (!$value$plusargs("stream=%s", stream_path)) begin
      $fatal(1, "scan_flush: +stream=PATH is missing");
    end
    stream = $fopen(stream_path, "w");
    if (stream == 0) begin
      $fatal(1, "scan_flush: cannot write %s", stream_path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < ALTERNATING) begin
          scan_in[chain] = 1'((cycle + chain) % 2);
        end else begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          scan_in[chain] = state[chain][0];
        end
      end
      $fwrite(stream, "%b %b\n", scan_in, scan_out);
    end
    $fclose(stream);
    $finish;
  end

endmodule
