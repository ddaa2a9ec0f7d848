// ----------------------------------------------------------------------------
// biggar_cbt.sv - changed-block range tracker top level
// ----------------------------------------------------------------------------

module biggar_cbt
  import cbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         ack_valid,
  output logic [15:0]  ack_tag,
  output logic [1:0]   ack_status,

  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [127:0] rpt_tdata,
  output logic [15:0]  rpt_tkeep,
  output logic [7:0]   rpt_tuser,
  output logic         rpt_tlast,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic clk_reset_n;
  logic cfg_reset_n;
  logic apb_rst_n;
  logic clk_up;

  cbt_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_reset_n)
  );

  cbt_reset_sync u_cfg_reset_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_reset_n)
  );

  cbt_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Low while the clk domain is in reset, seen from pclk
  cbt_reset_sync u_clk_up_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_up)
  );

  // Port gate synchronizers
  // Each gated port has a copy of u_clk_reset_sync, so that it can be placed
  // beside the port. A copy that releases one edge earlier or later than
  // u_clk_reset_sync is harmless, because the port registers reset from
  // core_rst_n and hold 0 until the second edge after u_clk_reset_sync
  // releases.
  logic cmd_reset_n;
  logic ack_reset_n;
  logic rpt_reset_n;

  cbt_reset_sync u_cmd_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cmd_reset_n)
  );

  cbt_reset_sync u_ack_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ack_reset_n)
  );

  cbt_reset_sync u_rpt_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rpt_reset_n)
  );

  // Registered reset fan-out to the top units and the slices
  // core_rst_n is kept as well, because synthesis otherwise merges it into
  // one of the drain merge copies below, which then drives the whole top.
  (* keep *) logic core_rst_n;
  logic            core_cfg_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n     <= clk_reset_n;
    core_cfg_rst_n <= cfg_reset_n;
  end

  // Drain merge resets
  // Two more copies of core_rst_n, kept apart in synthesis, reset the drain
  // merge. hub_rst_n takes the receive buffers and the arbiter in the hub,
  // and report_rst_n the hub and channel stations and the drain bookkeeping
  // along the report channel, because one register could not reach both in
  // a cycle. The copies load clk_reset_n at the same edge, so every copy
  // releases at the same edge as core_rst_n.
  (* keep *) logic hub_rst_n;
  (* keep *) logic report_rst_n;

  always_ff @(posedge clk) begin
    hub_rst_n    <= clk_reset_n;
    report_rst_n <= clk_reset_n;
  end

  // One more reset stage for each slice
  // The copies are kept apart in synthesis, so that each can be placed
  // beside its slice instead of one register driving the whole die.
  logic [SESSIONS-1:0] slice_rst_n;
  logic [SESSIONS-1:0] slice_cfg_rst_n;

  for (genvar n = 0; n < SESSIONS; n++) begin : g_slice_reset
    (* keep *) logic rst_q;
    (* keep *) logic cfg_rst_q;

    always_ff @(posedge clk) begin
      rst_q     <= core_rst_n;
      cfg_rst_q <= core_cfg_rst_n;
    end

    assign slice_rst_n[n]     = rst_q;
    assign slice_cfg_rst_n[n] = cfg_rst_q;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Slice chains run along the north row and back along the south row
  // (0, 1, 2, 3, 7, 6, 5, 4), so that no link crosses the die. The chain ends
  // and the top's own chains are connected when scan is inserted.
  logic [SESSIONS:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in[3:0];
  assign scan_out      = '0;

  // --------------------------------------------------------------------------
  // Command path
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0]       session_active;
  logic                      update_valid;
  logic [2:0]                update_session;
  logic [31:0]               update_nsid;
  logic                      update_lba_4k;
  logic                      alloc_valid;
  logic                      alloc_miss;
  logic [15:0]               alloc_tag;
  logic [SESSIONS-1:0]       match_select;
  logic                      match_lba_4k;
  logic [38:0]               match_slba;
  logic [BLOCKS_W-1:0]       match_nlb;
  logic [13:0]               match_units_512;
  logic                      match_beyond_4k;
  logic                      match_beyond_512;

  cbt_intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (core_cfg_rst_n),
    .port_rst_n       (cmd_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .session_active   (session_active),
    .update_valid     (update_valid),
    .update_session   (update_session),
    .update_nsid      (update_nsid),
    .update_lba_4k    (update_lba_4k),
    .alloc_valid      (alloc_valid),
    .alloc_miss       (alloc_miss),
    .alloc_tag        (alloc_tag),
    .match_select     (match_select),
    .match_lba_4k     (match_lba_4k),
    .match_slba       (match_slba),
    .match_nlb        (match_nlb),
    .match_units_512  (match_units_512),
    .match_beyond_4k  (match_beyond_4k),
    .match_beyond_512 (match_beyond_512)
  );

  logic [SESSIONS-1:0] bc_valid;
  logic [UNIT_W-1:0]   near_start;
  logic [BLOCKS_W-1:0] near_blocks;
  logic                near_dirty;
  logic [UNIT_W-1:0]   far_start;
  logic [BLOCKS_W-1:0] far_blocks;
  logic                far_dirty;

  cbt_broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .match_select     (match_select),
    .match_lba_4k     (match_lba_4k),
    .match_slba       (match_slba),
    .match_nlb        (match_nlb),
    .match_units_512  (match_units_512),
    .match_beyond_4k  (match_beyond_4k),
    .match_beyond_512 (match_beyond_512),
    .bc_valid         (bc_valid),
    .near_start       (near_start),
    .near_blocks      (near_blocks),
    .near_dirty       (near_dirty),
    .far_start        (far_start),
    .far_blocks       (far_blocks),
    .far_dirty        (far_dirty)
  );

  logic [SESSIONS-1:0]      st_valid;
  logic [SESSIONS-1:0][1:0] st_status;

  cbt_ack u_ack (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (ack_reset_n),
    .alloc_valid (alloc_valid),
    .alloc_miss  (alloc_miss),
    .alloc_tag   (alloc_tag),
    .st_valid    (st_valid),
    .st_status   (st_status),
    .ack_valid   (ack_valid),
    .ack_tag     (ack_tag),
    .ack_status  (ack_status)
  );

  // --------------------------------------------------------------------------
  // Drain path
  // --------------------------------------------------------------------------

  // Columns 0 and 3 send their links through the feedthrough of the
  // neighbouring slice in the same row. Link n carries session n.
  logic [SESSIONS-1:0]               drn_valid;
  logic [SESSIONS-1:0]               drn_last;
  logic [SESSIONS-1:0][EXTENT_W-1:0] drn_data;
  logic [SESSIONS-1:0]               fti_ready;
  logic [SESSIONS-1:0]               fto_valid;
  logic [SESSIONS-1:0]               fto_last;
  logic [SESSIONS-1:0][EXTENT_W-1:0] fto_data;
  logic [SESSIONS-1:0]               link_valid;
  logic [SESSIONS-1:0]               link_ready;
  logic [SESSIONS-1:0]               link_last;
  logic [SESSIONS-1:0][EXTENT_W-1:0] link_data;

  assign link_valid = {fto_valid[6], drn_valid[6], drn_valid[5], fto_valid[5],
                       fto_valid[2], drn_valid[2], drn_valid[1], fto_valid[1]};
  assign link_last  = {fto_last[6],  drn_last[6],  drn_last[5],  fto_last[5],
                       fto_last[2],  drn_last[2],  drn_last[1],  fto_last[1]};
  assign link_data  = {fto_data[6],  drn_data[6],  drn_data[5],  fto_data[5],
                       fto_data[2],  drn_data[2],  drn_data[1],  fto_data[1]};

  logic [SESSIONS-1:0] drain_set;
  logic [SESSIONS-1:0] drain_active;

  cbt_drain_merge u_drain_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hub_rst_n    (hub_rst_n),
    .report_rst_n (report_rst_n),
    .port_rst_n   (rpt_reset_n),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_last    (link_last),
    .link_data    (link_data),
    .drain_set    (drain_set),
    .drain_active (drain_active),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready),
    .rpt_tdata    (rpt_tdata),
    .rpt_tkeep    (rpt_tkeep),
    .rpt_tuser    (rpt_tuser),
    .rpt_tlast    (rpt_tlast)
  );

  // --------------------------------------------------------------------------
  // Registers and control bus
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0]       ctl_valid;
  logic                      ctl_write;
  logic [2:0]                ctl_addr;
  logic [7:0]                ctl_wdata;
  logic [SESSIONS-1:0][31:0] ctl_rdata;
  logic [SESSIONS-1:0]       st_active;
  logic [31:0]               slice_wdata;

  cbt_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_rst_n      (core_cfg_rst_n),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk_up         (clk_up),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .session_active (session_active),
    .update_valid   (update_valid),
    .update_session (update_session),
    .update_nsid    (update_nsid),
    .update_lba_4k  (update_lba_4k),
    .drain_active   (drain_active),
    .drain_set      (drain_set),
    .ctl_valid      (ctl_valid),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_rdata      (ctl_rdata),
    .st_active      (st_active)
  );

  // The slices read only the low byte of the control write data, so the
  // upper bits are tied low at each slice instead of being routed along the
  // spine
  assign slice_wdata = {24'd0, ctl_wdata};

  // --------------------------------------------------------------------------
  // Tracker slices
  // --------------------------------------------------------------------------

  cbt_slice u_slice_0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .cfg_rst_n (slice_cfg_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1]),
    .bc_valid  (bc_valid[0]),
    .bc_start  (near_start),
    .bc_blocks (near_blocks),
    .bc_dirty  (near_dirty),
    .st_valid  (st_valid[0]),
    .st_status (st_status[0]),
    .st_active (st_active[0]),
    .ctl_valid (ctl_valid[0]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[0]),
    .drn_valid (drn_valid[0]),
    .drn_ready (fti_ready[1]),
    .drn_last  (drn_last[0]),
    .drn_data  (drn_data[0]),
    .fti_valid (1'b0),
    .fti_ready (fti_ready[0]),
    .fti_last  (1'b0),
    .fti_data  ('0),
    .fto_valid (fto_valid[0]),
    .fto_ready (1'b1),
    .fto_last  (fto_last[0]),
    .fto_data  (fto_data[0])
  );

  cbt_slice u_slice_1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .cfg_rst_n (slice_cfg_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2]),
    .bc_valid  (bc_valid[1]),
    .bc_start  (near_start),
    .bc_blocks (near_blocks),
    .bc_dirty  (near_dirty),
    .st_valid  (st_valid[1]),
    .st_status (st_status[1]),
    .st_active (st_active[1]),
    .ctl_valid (ctl_valid[1]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[1]),
    .drn_valid (drn_valid[1]),
    .drn_ready (link_ready[1]),
    .drn_last  (drn_last[1]),
    .drn_data  (drn_data[1]),
    .fti_valid (drn_valid[0]),
    .fti_ready (fti_ready[1]),
    .fti_last  (drn_last[0]),
    .fti_data  (drn_data[0]),
    .fto_valid (fto_valid[1]),
    .fto_ready (link_ready[0]),
    .fto_last  (fto_last[1]),
    .fto_data  (fto_data[1])
  );

  cbt_slice u_slice_2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .cfg_rst_n (slice_cfg_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3]),
    .bc_valid  (bc_valid[2]),
    .bc_start  (far_start),
    .bc_blocks (far_blocks),
    .bc_dirty  (far_dirty),
    .st_valid  (st_valid[2]),
    .st_status (st_status[2]),
    .st_active (st_active[2]),
    .ctl_valid (ctl_valid[2]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[2]),
    .drn_valid (drn_valid[2]),
    .drn_ready (link_ready[2]),
    .drn_last  (drn_last[2]),
    .drn_data  (drn_data[2]),
    .fti_valid (drn_valid[3]),
    .fti_ready (fti_ready[2]),
    .fti_last  (drn_last[3]),
    .fti_data  (drn_data[3]),
    .fto_valid (fto_valid[2]),
    .fto_ready (link_ready[3]),
    .fto_last  (fto_last[2]),
    .fto_data  (fto_data[2])
  );

  cbt_slice u_slice_3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .cfg_rst_n (slice_cfg_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4]),
    .bc_valid  (bc_valid[3]),
    .bc_start  (far_start),
    .bc_blocks (far_blocks),
    .bc_dirty  (far_dirty),
    .st_valid  (st_valid[3]),
    .st_status (st_status[3]),
    .st_active (st_active[3]),
    .ctl_valid (ctl_valid[3]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[3]),
    .drn_valid (drn_valid[3]),
    .drn_ready (fti_ready[2]),
    .drn_last  (drn_last[3]),
    .drn_data  (drn_data[3]),
    .fti_valid (1'b0),
    .fti_ready (fti_ready[3]),
    .fti_last  (1'b0),
    .fti_data  ('0),
    .fto_valid (fto_valid[3]),
    .fto_ready (1'b1),
    .fto_last  (fto_last[3]),
    .fto_data  (fto_data[3])
  );

  cbt_slice u_slice_4 (
    .clk       (clk),
    .rst_n     (slice_rst_n[4]),
    .cfg_rst_n (slice_cfg_rst_n[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[7]),
    .scan_out  (scan_chain[8]),
    .bc_valid  (bc_valid[4]),
    .bc_start  (near_start),
    .bc_blocks (near_blocks),
    .bc_dirty  (near_dirty),
    .st_valid  (st_valid[4]),
    .st_status (st_status[4]),
    .st_active (st_active[4]),
    .ctl_valid (ctl_valid[4]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[4]),
    .drn_valid (drn_valid[4]),
    .drn_ready (fti_ready[5]),
    .drn_last  (drn_last[4]),
    .drn_data  (drn_data[4]),
    .fti_valid (1'b0),
    .fti_ready (fti_ready[4]),
    .fti_last  (1'b0),
    .fti_data  ('0),
    .fto_valid (fto_valid[4]),
    .fto_ready (1'b1),
    .fto_last  (fto_last[4]),
    .fto_data  (fto_data[4])
  );

  cbt_slice u_slice_5 (
    .clk       (clk),
    .rst_n     (slice_rst_n[5]),
    .cfg_rst_n (slice_cfg_rst_n[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[6]),
    .scan_out  (scan_chain[7]),
    .bc_valid  (bc_valid[5]),
    .bc_start  (near_start),
    .bc_blocks (near_blocks),
    .bc_dirty  (near_dirty),
    .st_valid  (st_valid[5]),
    .st_status (st_status[5]),
    .st_active (st_active[5]),
    .ctl_valid (ctl_valid[5]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[5]),
    .drn_valid (drn_valid[5]),
    .drn_ready (link_ready[5]),
    .drn_last  (drn_last[5]),
    .drn_data  (drn_data[5]),
    .fti_valid (drn_valid[4]),
    .fti_ready (fti_ready[5]),
    .fti_last  (drn_last[4]),
    .fti_data  (drn_data[4]),
    .fto_valid (fto_valid[5]),
    .fto_ready (link_ready[4]),
    .fto_last  (fto_last[5]),
    .fto_data  (fto_data[5])
  );

  cbt_slice u_slice_6 (
    .clk       (clk),
    .rst_n     (slice_rst_n[6]),
    .cfg_rst_n (slice_cfg_rst_n[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[5]),
    .scan_out  (scan_chain[6]),
    .bc_valid  (bc_valid[6]),
    .bc_start  (far_start),
    .bc_blocks (far_blocks),
    .bc_dirty  (far_dirty),
    .st_valid  (st_valid[6]),
    .st_status (st_status[6]),
    .st_active (st_active[6]),
    .ctl_valid (ctl_valid[6]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[6]),
    .drn_valid (drn_valid[6]),
    .drn_ready (link_ready[6]),
    .drn_last  (drn_last[6]),
    .drn_data  (drn_data[6]),
    .fti_valid (drn_valid[7]),
    .fti_ready (fti_ready[6]),
    .fti_last  (drn_last[7]),
    .fti_data  (drn_data[7]),
    .fto_valid (fto_valid[6]),
    .fto_ready (link_ready[7]),
    .fto_last  (fto_last[6]),
    .fto_data  (fto_data[6])
  );

  cbt_slice u_slice_7 (
    .clk       (clk),
    .rst_n     (slice_rst_n[7]),
    .cfg_rst_n (slice_cfg_rst_n[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_chain[4]),
    .scan_out  (scan_chain[5]),
    .bc_valid  (bc_valid[7]),
    .bc_start  (far_start),
    .bc_blocks (far_blocks),
    .bc_dirty  (far_dirty),
    .st_valid  (st_valid[7]),
    .st_status (st_status[7]),
    .st_active (st_active[7]),
    .ctl_valid (ctl_valid[7]),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (slice_wdata),
    .ctl_rdata (ctl_rdata[7]),
    .drn_valid (drn_valid[7]),
    .drn_ready (fti_ready[6]),
    .drn_last  (drn_last[7]),
    .drn_data  (drn_data[7]),
    .fti_valid (1'b0),
    .fti_ready (fti_ready[7]),
    .fti_last  (1'b0),
    .fti_data  ('0),
    .fto_valid (fto_valid[7]),
    .fto_ready (1'b1),
    .fto_last  (fto_last[7]),
    .fto_data  (fto_data[7])
  );

endmodule
