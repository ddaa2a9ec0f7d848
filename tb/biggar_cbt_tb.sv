// ----------------------------------------------------------------------------
// biggar_cbt_tb.sv - self-checking testbench of the tracker top
// ----------------------------------------------------------------------------

// Input copy
module cbt_tb_copy #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] copy
);

  timeunit 1ns;
  timeprecision 1ps;

  initial copy = source;

  always @(source) copy <= #0.001 source;

endmodule

module biggar_cbt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cbt_bench_pkg::*;

  cbt_tb_if bus ();

  // --------------------------------------------------------------------------
  // Input copies
  // --------------------------------------------------------------------------

  // Every input of the top is copied 1 ps after it changes, by a process of
  // this module, and the clocks are copied too so that all inputs keep their
  // timing. Under Verilator, netlist logic fed straight from signals that the
  // bench writes through its virtual interface was not evaluated again after
  // a write, and the APB address decode kept its value of time zero, so every
  // access was taken as local.
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         rpt_tready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;

  cbt_tb_copy            u_clk_copy        (.source (bus.clk),        .copy (clk));
  cbt_tb_copy            u_rst_n_copy      (.source (bus.rst_n),      .copy (rst_n));
  cbt_tb_copy            u_pclk_copy       (.source (bus.pclk),       .copy (pclk));
  cbt_tb_copy            u_presetn_copy    (.source (bus.presetn),    .copy (presetn));
  cbt_tb_copy            u_scan_en_copy    (.source (bus.scan_en),    .copy (scan_en));
  cbt_tb_copy            u_test_mode_copy  (.source (bus.test_mode),  .copy (test_mode));
  cbt_tb_copy #(5)       u_scan_in_copy    (.source (bus.scan_in),    .copy (scan_in));
  cbt_tb_copy            u_cmd_valid_copy  (.source (bus.cmd_valid),  .copy (cmd_valid));
  cbt_tb_copy #(128)     u_cmd_data_copy   (.source (bus.cmd_data),   .copy (cmd_data));
  cbt_tb_copy            u_rpt_tready_copy (.source (bus.rpt_tready), .copy (rpt_tready));
  cbt_tb_copy            u_psel_copy       (.source (bus.psel),       .copy (psel));
  cbt_tb_copy            u_penable_copy    (.source (bus.penable),    .copy (penable));
  cbt_tb_copy            u_pwrite_copy     (.source (bus.pwrite),     .copy (pwrite));
  cbt_tb_copy #(12)      u_paddr_copy      (.source (bus.paddr),      .copy (paddr));
  cbt_tb_copy #(32)      u_pwdata_copy     (.source (bus.pwdata),     .copy (pwdata));

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------

  biggar_cbt dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (bus.scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (bus.cmd_ready),
    .cmd_data   (cmd_data),
    .ack_valid  (bus.ack_valid),
    .ack_tag    (bus.ack_tag),
    .ack_status (bus.ack_status),
    .rpt_tvalid (bus.rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (bus.rpt_tdata),
    .rpt_tkeep  (bus.rpt_tkeep),
    .rpt_tuser  (bus.rpt_tuser),
    .rpt_tlast  (bus.rpt_tlast),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (bus.prdata),
    .pready     (bus.pready),
    .pslverr    (bus.pslverr)
  );

  // --------------------------------------------------------------------------
  // Ports in reset
  // --------------------------------------------------------------------------

  cbt_bench bench;
  int       edges = 0;

  // A run that starts with rst_n already low gives the reset synchronizers
  // no falling edge, so they take the reset at a clk edge and the ports are
  // judged from the fourth edge on. Every later assertion of rst_n acts at
  // once, and no port may complete a transfer at an edge at which it is low.
  always @(posedge clk) if (edges < 4) edges <= edges + 1;

  assert property (@(posedge clk) disable iff (edges < 4)
                   !rst_n |-> !bus.cmd_ready && !bus.ack_valid && !bus.rpt_tvalid)
    else begin
      bench.model.now = $realtime;
      bench.model.fail($sformatf("cmd_ready %0b, ack_valid %0b and rpt_tvalid %0b at a clk edge with rst_n low (Interface 8.1)",
                                 $sampled(bus.cmd_ready), $sampled(bus.ack_valid), $sampled(bus.rpt_tvalid)));
    end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
