// ----------------------------------------------------------------------------
// reset_x_tb.sv - control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD    = 1.0667;
  localparam realtime PCLK_PERIOD   = 10.0;
  localparam int      RST_CYCLES    = 4;
  localparam int      PRESET_CYCLES = 2;
  localparam int      WINDOW_CYCLES = 400;
  localparam int      SLICES        = 8;
  localparam int      SLICE_SIGNALS = 7;
  localparam int      REPORT_LIMIT  = 20;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // No initial values, so every input stays X until the first phase drives it
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         ack_valid;
  logic [15:0]  ack_tag;
  logic [1:0]   ack_status;
  logic         rpt_tvalid;
  logic         rpt_tready;
  logic [127:0] rpt_tdata;
  logic [15:0]  rpt_tkeep;
  logic [7:0]   rpt_tuser;
  logic         rpt_tlast;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  biggar_cbt dut (.*);

  // --------------------------------------------------------------------------
  // Signals under check
  // --------------------------------------------------------------------------

  string top_names [6] = '{"cmd_ready", "ack_valid", "rpt_tvalid", "rpt_tlast", "pready", "pslverr"};
  string slice_names [SLICE_SIGNALS] = '{"st_valid", "st_active", "drn_valid", "drn_last",
                                         "fti_ready", "fto_valid", "fto_last"};

  logic [5:0] top_control;
  logic [SLICE_SIGNALS-1:0] slice_control [SLICES];

  // Bit n of each vector is entry n of its name list
  assign top_control = {pslverr, pready, rpt_tlast, rpt_tvalid, ack_valid, cmd_ready};

  `define SLICE_CONTROL(slice) \
    {slice.fto_last, slice.fto_valid, slice.fti_ready, slice.drn_last, \
     slice.drn_valid, slice.st_active, slice.st_valid}

  assign slice_control[0] = `SLICE_CONTROL(dut.u_slice_0);
  assign slice_control[1] = `SLICE_CONTROL(dut.u_slice_1);
  assign slice_control[2] = `SLICE_CONTROL(dut.u_slice_2);
  assign slice_control[3] = `SLICE_CONTROL(dut.u_slice_3);
  assign slice_control[4] = `SLICE_CONTROL(dut.u_slice_4);
  assign slice_control[5] = `SLICE_CONTROL(dut.u_slice_5);
  assign slice_control[6] = `SLICE_CONTROL(dut.u_slice_6);
  assign slice_control[7] = `SLICE_CONTROL(dut.u_slice_7);

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  // +last_with_valid applies the AXI4-Stream rule to rpt_tlast, drn_last and
  // fto_last, which then count only while their valid is high
  bit    last_with_valid;
  bit    checking;
  string phase;
  string rule;
  int    samples;
  int    failures;
  bit    top_seen [6];
  bit    slice_seen [SLICES][SLICE_SIGNALS];

  function automatic bit masked(int slice, int signal);
    if (!last_with_valid) begin
      return 1'b0;
    end
    if (slice < 0) begin
      return signal == 3 && rpt_tvalid === 1'b0;
    end
    return (signal == 3 && slice_control[slice][2] === 1'b0) ||
           (signal == 6 && slice_control[slice][5] === 1'b0);
  endfunction

  // Icarus 13 gives $isunknown of a variable bit of an array element as 1
  // whatever its value, so the bit is compared with 0 and 1 instead.
  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic report_unknown(string name, logic value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("reset_x: %s is %b at %0.3f ns, phase %s", name, value, $realtime, phase);
    end
  endtask

  task automatic sample();
    samples++;
    for (int signal = 0; signal < 6; signal++) begin
      if (unknown(top_control[signal]) && !masked(-1, signal)) begin
        top_seen[signal] = 1'b1;
        report_unknown(top_names[signal], top_control[signal]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int signal = 0; signal < SLICE_SIGNALS; signal++) begin
        if (unknown(slice_control[slice][signal]) && !masked(slice, signal)) begin
          slice_seen[slice][signal] = 1'b1;
          report_unknown($sformatf("u_slice_%0d.%s", slice, slice_names[signal]),
                         slice_control[slice][signal]);
        end
      end
    end
  endtask

  // Sampled between edges of both clocks
  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  // Idle traffic, with the report port stalled for the first half
  task automatic window();
    rpt_tready = 1'b0;
    repeat (WINDOW_CYCLES / 2) @(negedge clk);
    rpt_tready = 1'b1;
    repeat (WINDOW_CYCLES / 2) @(negedge clk);
    // Guards against a pass from a design still held in reset
    if (cmd_ready !== 1'b1) begin
      failures++;
      $display("reset_x: cmd_ready is %b at the end of phase %s", cmd_ready, phase);
    end
  endtask

  initial begin
    last_with_valid = $test$plusargs("last_with_valid");

    // Both resets from X, each for its minimum length. The release of
    // presetn is the later one, and checking starts with it.
    phase      = "both";
    rst_n      = 1'b0;
    presetn    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    cmd_valid  = 1'b0;
    cmd_data   = '0;
    rpt_tready = 1'b0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    checking = 1'b1;
    window();

    // rst_n alone
    phase = "rst_n";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    window();

    // presetn alone
    phase = "presetn";
    @(negedge pclk);
    presetn = 1'b0;
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    window();

    checking = 1'b0;
    for (int signal = 0; signal < 6; signal++) begin
      if (top_seen[signal]) begin
        $display("reset_x: unknown on %s", top_names[signal]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int signal = 0; signal < SLICE_SIGNALS; signal++) begin
        if (slice_seen[slice][signal]) begin
          $display("reset_x: unknown on u_slice_%0d.%s", slice, slice_names[signal]);
        end
      end
    end

    rule = last_with_valid ? "_last checked with valid" : "_last checked always";
    if (failures == 0) begin
      $display("reset_x: PASS, %0d control outputs known in %0d samples, %s",
               6 + SLICES * SLICE_SIGNALS, samples, rule);
      $finish;
    end
    $display("reset_x: FAIL, %0d unknown samples of %0d control outputs, %s",
             failures, 6 + SLICES * SLICE_SIGNALS, rule);
    $fatal(1, "reset_x: control output unknown after reset");
  end

endmodule
