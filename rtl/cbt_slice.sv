// ----------------------------------------------------------------------------
// cbt_slice.sv - tracker slice of one migration session
// ----------------------------------------------------------------------------

module cbt_slice
  import cbt_pkg::*;
#(
  parameter int MERGE_WIDTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Broadcast and status
  input  logic                bc_valid,
  input  logic [UNIT_W-1:0]   bc_start,
  input  logic [BLOCKS_W-1:0] bc_blocks,
  input  logic                bc_dirty,
  output logic                st_valid,
  output logic [1:0]          st_status,
  output logic                st_active,

  // Control bus
  input  logic                ctl_valid,
  input  logic                ctl_write,
  input  logic [2:0]          ctl_addr,
  input  logic [31:0]         ctl_wdata,
  output logic [31:0]         ctl_rdata,

  // Drain link
  output logic                drn_valid,
  input  logic                drn_ready,
  output logic                drn_last,
  output logic [EXTENT_W-1:0] drn_data,

  // Feedthrough
  input  logic                fti_valid,
  output logic                fti_ready,
  input  logic                fti_last,
  input  logic [EXTENT_W-1:0] fti_data,
  output logic                fto_valid,
  input  logic                fto_ready,
  output logic                fto_last,
  output logic [EXTENT_W-1:0] fto_data
);

  localparam int ROW_W  = ROW_SLOTS * EXTENT_W;
  localparam int LEAF_W = LEAF_SLOTS * EXTENT_W;

  // Scan chains are stitched after placement, and scan_en and test_mode
  // are joined to the clock gates and flops then.
  assign scan_out = scan_in;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = scan_en ^ test_mode;
  // verilator lint_on UNUSEDSIGNAL

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // Session
  logic              enable;
  logic              clearing;
  logic [GEN_W-1:0]  generation;
  logic              mark_set;
  logic [GEN_W-1:0]  mark_generation;
  logic              mark_clear;
  logic              drop_raise;

  // Queue
  logic              push;
  logic [UNIT_W-1:0] push_start;
  logic [UNIT_W-1:0] push_last;
  logic [GEN_W-1:0]  push_generation;
  logic              pop;
  logic [UNIT_W-1:0] head_start;
  logic [UNIT_W-1:0] head_last;
  logic [GEN_W-1:0]  head_generation;
  logic              queue_empty;
  logic              queue_full;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;

  // Granule
  logic [5:0]        free_leaves;
  logic [3:0]        level;
  logic [7:0]        mask;
  logic [3:0]        level_next;
  logic [7:0]        mask_next;
  logic              level_clear;
  logic              rework_request;
  logic              no_free_leaf;
  logic              op_pending;

  // Drain
  logic              drain_start;
  logic [GEN_W-1:0]  drain_tag;
  logic              drain_busy;
  logic              hold;
  logic              walk_search;
  logic [UNIT_W-1:0] walk_key_next;
  logic              remove_request;
  logic              remove_live;
  logic [4:0]        remove_leaf;
  logic              remove_ack;
  logic                 drain_read_next;
  logic                 drain_write_next;
  logic [5:0]           drain_address_next;
  logic [5:0]           drain_address;
  logic [ROW_SLOTS-1:0] drain_clear;
  logic [ROW_SLOTS-1:0] drain_split;
  logic [REGION_W-1:0]  drain_floor;

  // Drain link inside the slice
  logic                 link_valid;
  logic                 link_ready;
  logic                 link_last;
  logic [EXTENT_W-1:0]  link_data;

  // Window
  logic              phase_search;
  logic              phase_decide;
  logic              phase_row_check;
  logic              phase_row_write;
  logic              window_end;
  logic              select_continue;
  logic              op_merge;
  logic [4:0]        op_leaf;
  logic              merge_done;

  // Directory
  logic              search_en;
  logic              search_key_load;
  logic [UNIT_W-1:0] search_key_next;
  logic [4:0]        found_index;
  logic [4:0]        found_leaf;
  logic [5:0]        found_fill;
  logic              found_swap;
  logic [3:0]        found_level;
  logic [UNIT_W-1:0] found_lo;
  logic [UNIT_W-1:0] found_hi;
  logic [UNIT_W-1:0] found_next;
  logic              found_last;
  logic              wr_en;
  logic [4:0]        wr_index;
  logic [4:0]        wr_leaf;
  logic [5:0]        wr_fill;
  logic              wr_swap;
  logic [3:0]        wr_level;
  logic              ins_en;
  logic [UNIT_W-1:0] ins_fence;
  logic [4:0]        ins_leaf;
  logic [5:0]        ins_fill;
  logic              ins_swap;
  logic [3:0]        ins_level;
  logic              take_en;
  logic [4:0]        take_leaf;
  logic              rm_en;
  logic              rework_needed;
  logic [UNIT_W-1:0] rework_key;
  logic              tree_empty;
  logic [5:0]        free_count;
  logic [4:0]        free_leaf;
  logic              free_any;

  // Merge
  logic                   cap0;
  logic                   cap1;
  logic                   step_merge;
  logic                   step_pack;
  logic [ROW_W-1:0]       row_data;
  logic [5:0]             merge_fill;
  logic                   op_insert;
  logic [UNIT_W-1:0]      m_start;
  logic [UNIT_W-1:0]      m_last;
  logic [GEN_W-1:0]       op_gen;
  logic                   op_coarse;
  logic                   round_en;
  logic [7:0]             merge_mask;
  logic [UNIT_W-1:0]      merge_lo;
  logic [UNIT_W-1:0]      merge_hi;
  logic [GEN_W-1:0]       cur_gen;
  logic                   drain_all;
  logic [5:0]             res_count;
  logic                   res_retry;
  logic                   res_p_high;
  logic [UNIT_W-1:0]      res_split_fence;
  logic [LEAF_SLOTS-1:0]  res_drained;
  logic [LEAF_W-1:0]      res_leaf;
  logic [ROW_W-1:0]       pack_row;

  // SRAM
  logic              sram_enable;
  logic              sram_write;
  logic [5:0]        sram_address;
  logic [ROW_W-1:0]  sram_wdata;
  logic [ROW_W-1:0]  sram_rdata;
  logic [ROW_W-1:0]  row_word;

  // --------------------------------------------------------------------------
  // Registers and control bus
  // --------------------------------------------------------------------------

  cbt_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .ctl_valid       (ctl_valid),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_rdata       (ctl_rdata),
    .enable          (enable),
    .clearing        (clearing),
    .generation      (generation),
    .drain_start     (drain_start),
    .drain_tag       (drain_tag),
    .drain_busy      (drain_busy),
    .pop             (pop),
    .queue_empty     (queue_empty),
    .free_leaves     (free_leaves),
    .level           (level),
    .mark_set        (mark_set),
    .mark_generation (mark_generation)
  );

  // --------------------------------------------------------------------------
  // Input, status and queue
  // --------------------------------------------------------------------------

  cbt_slice_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_valid        (bc_valid),
    .bc_start        (bc_start),
    .bc_blocks       (bc_blocks),
    .bc_dirty        (bc_dirty),
    .st_valid        (st_valid),
    .st_status       (st_status),
    .st_active       (st_active),
    .enable          (enable),
    .clearing        (clearing),
    .generation      (generation),
    .queue_full      (queue_full),
    .push            (push),
    .push_start      (push_start),
    .push_last       (push_last),
    .push_generation (push_generation),
    .drop_raise      (drop_raise),
    .mark_clear      (mark_clear),
    .mark_set        (mark_set),
    .mark_generation (mark_generation)
  );

  cbt_update_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (clearing),
    .push            (push),
    .push_start      (push_start),
    .push_last       (push_last),
    .push_generation (push_generation),
    .pop             (pop),
    .head_start      (head_start),
    .head_last       (head_last),
    .head_generation (head_generation),
    .empty           (queue_empty),
    .full            (queue_full),
    .write_pointer   (write_pointer),
    .read_pointer    (read_pointer)
  );

  // --------------------------------------------------------------------------
  // Granule
  // --------------------------------------------------------------------------

  cbt_granule_ctrl u_granule (
    .clk             (clk),
    .rst_n           (rst_n),
    .clearing        (clearing),
    .free_count      (free_count),
    .rework_needed   (rework_needed),
    .tree_empty      (tree_empty),
    .no_free_leaf    (no_free_leaf),
    .queue_empty     (queue_empty),
    .op_pending      (op_pending),
    .drain_busy      (drain_busy),
    .removal_pending (remove_request),
    .free_leaves     (free_leaves),
    .level           (level),
    .mask            (mask),
    .level_next      (level_next),
    .mask_next       (mask_next),
    .level_clear     (level_clear),
    .rework_request  (rework_request)
  );

  // --------------------------------------------------------------------------
  // Update window
  // --------------------------------------------------------------------------

  cbt_sequencer #(
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .clearing        (clearing),
    .phase_search    (phase_search),
    .phase_decide    (phase_decide),
    .phase_row_check (phase_row_check),
    .phase_row_write (phase_row_write),
    .window_end      (window_end),
    .queue_empty     (queue_empty),
    .head_start      (head_start),
    .head_last       (head_last),
    .head_generation (head_generation),
    .pop             (pop),
    .level           (level),
    .mask            (mask),
    .mask_next       (mask_next),
    .rework_request  (rework_request),
    .rework_key      (rework_key),
    .no_free_leaf    (no_free_leaf),
    .op_pending      (op_pending),
    .generation      (generation),
    .drop_raise      (drop_raise),
    .hold            (hold),
    .walk_search     (walk_search),
    .walk_key_next   (walk_key_next),
    .remove_request  (remove_request),
    .remove_live     (remove_live),
    .remove_ack      (remove_ack),
    .op_merge        (op_merge),
    .op_leaf         (op_leaf),
    .merge_done      (merge_done),
    .select_continue (select_continue),
    .drain_read_next    (drain_read_next),
    .drain_write_next   (drain_write_next),
    .drain_address_next (drain_address_next),
    .drain_address      (drain_address),
    .drain_clear        (drain_clear),
    .drain_split        (drain_split),
    .drain_floor        (drain_floor),
    .search_en       (search_en),
    .search_key_load (search_key_load),
    .search_key_next (search_key_next),
    .found_index     (found_index),
    .found_leaf      (found_leaf),
    .found_fill      (found_fill),
    .found_swap      (found_swap),
    .found_level     (found_level),
    .found_lo        (found_lo),
    .found_hi        (found_hi),
    .found_next      (found_next),
    .found_last      (found_last),
    .wr_en           (wr_en),
    .wr_index        (wr_index),
    .wr_leaf         (wr_leaf),
    .wr_fill         (wr_fill),
    .wr_swap         (wr_swap),
    .wr_level        (wr_level),
    .ins_en          (ins_en),
    .ins_fence       (ins_fence),
    .ins_leaf        (ins_leaf),
    .ins_fill        (ins_fill),
    .ins_swap        (ins_swap),
    .ins_level       (ins_level),
    .take_en         (take_en),
    .take_leaf       (take_leaf),
    .rm_en           (rm_en),
    .free_count      (free_count),
    .free_leaf       (free_leaf),
    .cap0            (cap0),
    .cap1            (cap1),
    .step_merge      (step_merge),
    .step_pack       (step_pack),
    .row_data        (row_data),
    .fill            (merge_fill),
    .op_insert       (op_insert),
    .m_start         (m_start),
    .m_last          (m_last),
    .op_gen          (op_gen),
    .op_coarse       (op_coarse),
    .round_en        (round_en),
    .merge_mask      (merge_mask),
    .lo              (merge_lo),
    .hi              (merge_hi),
    .cur_gen         (cur_gen),
    .res_count       (res_count),
    .res_retry       (res_retry),
    .res_p_high      (res_p_high),
    .res_split_fence (res_split_fence),
    .pack_row        (pack_row),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata),
    .row_word        (row_word)
  );

  // --------------------------------------------------------------------------
  // Directory
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [5:0] entries;
  // verilator lint_on UNUSEDSIGNAL

  cbt_directory u_directory (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clearing),
    .search_en      (search_en),
    .key_load       (search_key_load),
    .key_next       (search_key_next),
    .found_index    (found_index),
    .found_leaf     (found_leaf),
    .found_fill     (found_fill),
    .found_swap     (found_swap),
    .found_level    (found_level),
    .found_lo       (found_lo),
    .found_hi       (found_hi),
    .found_next     (found_next),
    .found_last     (found_last),
    .wr_en          (wr_en),
    .wr_index       (wr_index),
    .wr_leaf        (wr_leaf),
    .wr_fill        (wr_fill),
    .wr_swap        (wr_swap),
    .wr_level       (wr_level),
    .ins_en         (ins_en),
    .ins_fence      (ins_fence),
    .ins_leaf       (ins_leaf),
    .ins_fill       (ins_fill),
    .ins_swap       (ins_swap),
    .ins_level      (ins_level),
    .take_en        (take_en),
    .take_leaf      (take_leaf),
    .rm_en          (rm_en),
    .rm_leaf        (remove_leaf),
    .cur_level      (level),
    .cur_level_next (level_next),
    .level_clear    (level_clear),
    .rework_needed  (rework_needed),
    .rework_key     (rework_key),
    .empty          (tree_empty),
    .free_count     (free_count),
    .free_leaf      (free_leaf),
    .free_any       (free_any),
    .entries        (entries)
  );

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  cbt_merge #(
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_merge (
    .clk             (clk),
    .cap0            (cap0),
    .cap1            (cap1),
    .step_merge      (step_merge),
    .step_pack       (step_pack),
    .row_data        (row_data),
    .fill            (merge_fill),
    .op_insert       (op_insert),
    .m_start         (m_start),
    .m_last          (m_last),
    .op_gen          (op_gen),
    .op_coarse       (op_coarse),
    .round_en        (round_en),
    .mask            (merge_mask),
    .lo              (merge_lo),
    .hi              (merge_hi),
    .cur_gen         (cur_gen),
    .drain_all       (drain_all),
    .drain_tag       (drain_tag),
    .res_count       (res_count),
    .res_retry       (res_retry),
    .res_p_high      (res_p_high),
    .res_split_fence (res_split_fence),
    .res_drained     (res_drained),
    .res_leaf        (res_leaf),
    .pack_row        (pack_row)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  cbt_drain_engine u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .clearing         (clearing),
    .drain_start      (drain_start),
    .drain_tag        (drain_tag),
    .drain_busy       (drain_busy),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer),
    .phase_search     (phase_search),
    .phase_decide     (phase_decide),
    .phase_row_check  (phase_row_check),
    .phase_row_write  (phase_row_write),
    .window_end       (window_end),
    .select_continue  (select_continue),
    .op_merge         (op_merge),
    .op_leaf          (op_leaf),
    .merge_done       (merge_done),
    .hold             (hold),
    .mark_set         (mark_set),
    .mark_generation  (mark_generation),
    .mark_clear       (mark_clear),
    .walk_search      (walk_search),
    .walk_key_next    (walk_key_next),
    .found_leaf       (found_leaf),
    .found_fill       (found_fill),
    .found_swap       (found_swap),
    .found_lo         (found_lo),
    .found_next       (found_next),
    .found_last       (found_last),
    .drain_all        (drain_all),
    .res_drained      (res_drained),
    .res_leaf         (res_leaf),
    .row_read_next    (drain_read_next),
    .row_write_next   (drain_write_next),
    .row_address_next (drain_address_next),
    .row_address      (drain_address),
    .row_rdata        (row_data),
    .row_word         (row_word),
    .row_clear        (drain_clear),
    .row_split        (drain_split),
    .row_floor        (drain_floor),
    .free_leaf        (free_leaf),
    .free_any         (free_any),
    .remove_request   (remove_request),
    .remove_live      (remove_live),
    .remove_leaf      (remove_leaf),
    .remove_ack       (remove_ack),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_last        (link_last),
    .link_data        (link_data)
  );

  // Drain port station
  // The head registers of this buffer are the drain port registers, so
  // drn_ready loads only them and the engine sees a registered ready.
  cbt_skid #(
    .WIDTH  (EXTENT_W + 1),
    .FLAG_W (1)
  ) u_drain_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (link_valid),
    .in_ready  (link_ready),
    .in_data   ({link_last, link_data}),
    .out_valid (drn_valid),
    .out_ready (drn_ready),
    .out_data  ({drn_last, drn_data})
  );

  // --------------------------------------------------------------------------
  // Leaf storage
  // --------------------------------------------------------------------------

  cbt_sram_array u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  cbt_feedthrough_station u_feedthrough (
    .clk       (clk),
    .rst_n     (rst_n),
    .fti_valid (fti_valid),
    .fti_ready (fti_ready),
    .fti_last  (fti_last),
    .fti_data  (fti_data),
    .fto_valid (fto_valid),
    .fto_ready (fto_ready),
    .fto_last  (fto_last),
    .fto_data  (fto_data)
  );

endmodule
