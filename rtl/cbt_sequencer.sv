// ----------------------------------------------------------------------------
// cbt_sequencer.sv - update window, operation select and leaf writes
// ----------------------------------------------------------------------------

module cbt_sequencer
  import cbt_pkg::*;
#(
  parameter int MERGE_WIDTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clearing,

  // Window phases for the drain engine
  output logic                          phase_search,
  output logic                          phase_decide,
  output logic                          phase_row_check,
  output logic                          phase_row_write,
  output logic                          window_end,

  // Queue
  input  logic                          queue_empty,
  input  logic [UNIT_W-1:0]             head_start,
  input  logic [UNIT_W-1:0]             head_last,
  input  logic [GEN_W-1:0]              head_generation,
  output logic                          pop,

  // Granule
  input  logic [3:0]                    level,
  input  logic [7:0]                    mask,
  input  logic [7:0]                    mask_next,
  input  logic                          rework_request,
  input  logic [UNIT_W-1:0]             rework_key,
  output logic                          no_free_leaf,
  output logic                          op_pending,

  // Session
  input  logic [GEN_W-1:0]              generation,
  output logic                          drop_raise,

  // Drain engine
  input  logic                          hold,
  input  logic                          walk_search,
  input  logic [UNIT_W-1:0]             walk_key_next,
  input  logic                          remove_request,
  input  logic                          remove_live,
  output logic                          remove_ack,
  output logic                          op_merge,
  output logic [4:0]                    op_leaf,
  output logic                          merge_done,
  output logic                          select_continue,
  input  logic                          drain_read_next,
  input  logic                          drain_write_next,
  input  logic [5:0]                    drain_address_next,
  input  logic [5:0]                    drain_address,
  input  logic [ROW_SLOTS-1:0]          drain_clear,
  input  logic [ROW_SLOTS-1:0]          drain_split,
  input  logic [REGION_W-1:0]           drain_floor,

  // Directory
  output logic                          search_en,
  output logic                          search_key_load,
  output logic [UNIT_W-1:0]             search_key_next,
  input  logic [4:0]                    found_index,
  input  logic [4:0]                    found_leaf,
  input  logic [5:0]                    found_fill,
  input  logic                          found_swap,
  input  logic [3:0]                    found_level,
  input  logic [UNIT_W-1:0]             found_lo,
  input  logic [UNIT_W-1:0]             found_hi,
  input  logic [UNIT_W-1:0]             found_next,
  input  logic                          found_last,
  output logic                          wr_en,
  output logic [4:0]                    wr_index,
  output logic [4:0]                    wr_leaf,
  output logic [5:0]                    wr_fill,
  output logic                          wr_swap,
  output logic [3:0]                    wr_level,
  output logic                          ins_en,
  output logic [UNIT_W-1:0]             ins_fence,
  output logic [4:0]                    ins_leaf,
  output logic [5:0]                    ins_fill,
  output logic                          ins_swap,
  output logic [3:0]                    ins_level,
  output logic                          take_en,
  output logic [4:0]                    take_leaf,
  output logic                          rm_en,
  input  logic [5:0]                    free_count,
  input  logic [4:0]                    free_leaf,

  // Merge
  output logic                          cap0,
  output logic                          cap1,
  output logic                          step_merge,
  output logic                          step_pack,
  output logic [ROW_SLOTS*EXTENT_W-1:0] row_data,
  output logic [5:0]                    fill,
  output logic                          op_insert,
  output logic [UNIT_W-1:0]             m_start,
  output logic [UNIT_W-1:0]             m_last,
  output logic [GEN_W-1:0]              op_gen,
  output logic                          op_coarse,
  output logic                          round_en,
  output logic [7:0]                    merge_mask,
  output logic [UNIT_W-1:0]             lo,
  output logic [UNIT_W-1:0]             hi,
  output logic [GEN_W-1:0]              cur_gen,
  input  logic [5:0]                    res_count,
  input  logic                          res_retry,
  input  logic                          res_p_high,
  input  logic [UNIT_W-1:0]             res_split_fence,
  input  logic [ROW_SLOTS*EXTENT_W-1:0] pack_row,

  // SRAM port
  output logic                          sram_enable,
  output logic                          sram_write,
  output logic [5:0]                    sram_address,
  output logic [ROW_SLOTS*EXTENT_W-1:0] sram_wdata,
  input  logic [ROW_SLOTS*EXTENT_W-1:0] sram_rdata,
  output logic [ROW_SLOTS*EXTENT_W-1:0] row_word
);

  localparam int WINDOW = (MERGE_WIDTH == 32) ? 6 : 7;

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_REWORK = 2'd1;
  localparam logic [1:0] KIND_REMOVE = 2'd2;

  localparam logic [UNIT_W-1:0] SPACE_LAST = 36'hF_FFFF_FFFE;

  // ==========================================================================
  // Window phase
  // ==========================================================================

  logic [WINDOW-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WINDOW'(1);
    end else begin
      phase <= {phase[WINDOW-2:0], phase[WINDOW-1]};
    end
  end

  assign phase_search    = phase[1];
  assign phase_decide    = phase[2];
  assign phase_row_check = phase[4];
  assign phase_row_write = phase[5];
  assign window_end      = phase[WINDOW-1];

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  // The op fields keep the unrounded range, so that a retry is rounded again
  // at the granule of its own window.
  logic              op_valid;
  logic [1:0]        op_kind;
  logic [UNIT_W-1:0] op_start;
  logic [UNIT_W-1:0] op_last;

  // Search cycle results
  logic [UNIT_W-1:0] key;
  logic [UNIT_W-1:0] last_round;
  logic [UNIT_W-1:0] last_cut;
  logic              crossing;
  logic [UNIT_W-1:0] region_next;
  logic [3:0]        op_level;

  // Entry copy
  logic [4:0]        entry_index;
  logic [5:0]        entry_fill;
  logic              entry_swap;
  logic [3:0]        entry_level;

  // Remainder and retry
  logic              remainder_valid;
  logic [UNIT_W-1:0] remainder_start;
  logic [UNIT_W-1:0] remainder_last;
  logic              retry_pending;

  // Result writes of the previous op
  logic              write_pending;
  logic [5:0]        write0_address;
  logic [5:0]        write1_address;

  // ==========================================================================
  // Phase 0: rounding and search
  // ==========================================================================

  logic [UNIT_W-1:0] key_next;
  logic [UNIT_W-1:0] last_next;
  logic              top_region;
  logic              crossing_next;
  logic              beyond_next;
  logic [UNIT_W-1:0] region_end;

  // Remainders start on a fence or a region boundary and are not rounded
  // down again, which would take them back into the leaf they came from.
  // Whether the key is rounded is kept in a register of its own, set with
  // the op fields, so that the search key waits on one flop.
  logic key_round;

  assign key_next      = key_round ? (op_start & ~UNIT_W'(mask)) : op_start;
  assign last_next     = op_last | UNIT_W'(mask);
  assign top_region    = &key_next[UNIT_W-1:REGION_W];
  assign region_end    = top_region ? SPACE_LAST : {key_next[UNIT_W-1:REGION_W], {REGION_W{1'b1}}};
  assign crossing_next = (last_next[UNIT_W-1:REGION_W] != key_next[UNIT_W-1:REGION_W]);
  assign beyond_next   = crossing_next || (top_region && &last_next[REGION_W-1:0]);

  always_ff @(posedge clk) begin
    if (phase[0] && op_valid) begin
      key         <= key_next;
      last_round  <= last_next;
      last_cut    <= beyond_next ? region_end : last_next;
      crossing    <= crossing_next;
      region_next <= {key_next[UNIT_W-1:REGION_W] + (UNIT_W-REGION_W)'(1), {REGION_W{1'b0}}};
      op_level    <= level;
      merge_mask  <= mask;
    end
  end

  assign search_en = (phase[0] && op_valid) || (phase[1] && walk_search);

  // ==========================================================================
  // Phase 1: entry copy, cut and remainder
  // ==========================================================================

  logic hi_below;

  // The compare is made on the next fence, so that it does not wait for the
  // decrement of the last key.
  assign hi_below = !found_last && (found_next <= last_cut);

  always_ff @(posedge clk) begin
    if (phase[1] && op_valid) begin
      m_last      <= (op_kind == KIND_UPDATE) ? (hi_below ? found_hi : last_cut) : key;
      lo          <= found_lo;
      hi          <= found_hi;
      op_leaf     <= found_leaf;
      entry_index <= found_index;
      entry_fill  <= found_fill;
      entry_swap  <= found_swap;
      entry_level <= found_level;
      round_en    <= (found_level < op_level);
      cur_gen     <= generation;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[1] && op_valid && op_kind == KIND_UPDATE) begin
      remainder_start <= hi_below ? found_next : region_next;
      remainder_last  <= last_round;
    end
  end

  // Leaf removal for the drain
  // The directory finds the entry by its physical leaf, so the op's own
  // search result is not used.
  assign remove_ack = phase[1] && op_valid && op_kind == KIND_REMOVE;
  assign rm_en      = remove_ack && remove_live && !clearing;

  // ==========================================================================
  // Merge controls
  // ==========================================================================

  assign cap0       = phase[2] && op_merge;
  assign cap1       = phase[3] && op_merge;
  assign step_merge = phase[WINDOW-2] && op_merge;
  assign step_pack  = phase[WINDOW-1] && op_merge;

  assign fill      = entry_fill;
  assign op_insert = (op_kind == KIND_UPDATE);
  assign m_start   = key;
  assign op_coarse = (op_level != 4'd0);

  // ==========================================================================
  // Pack: directory update and outcome
  // ==========================================================================

  logic pack;
  logic full_leaf;
  logic split;
  logic plain;
  logic retry_now;

  assign pack         = phase[WINDOW-1] && op_merge && !clearing;
  assign full_leaf    = (res_count == 6'(LEAF_SLOTS + 1));
  assign split        = pack && full_leaf && (free_count != 6'd0);
  assign no_free_leaf = pack && full_leaf && (free_count == 6'd0);
  assign plain        = pack && !full_leaf;
  assign drop_raise   = no_free_leaf && (op_level == 4'(MAX_LEVEL));
  assign retry_now    = (plain && res_retry) || (no_free_leaf && !drop_raise);
  assign merge_done   = split || plain;

  // Split: the unchanged row stays in the old leaf and the other 17 extents
  // go to the free leaf (Biggar-CBT Specification, section 5.4).
  assign wr_en     = merge_done;
  assign wr_index  = entry_index;
  assign wr_leaf   = (split && !res_p_high) ? free_leaf : op_leaf;
  assign wr_fill   = split ? (res_p_high ? 6'd16 : 6'd17) : res_count;
  assign wr_swap   = (split && !res_p_high) ? 1'b0 : entry_swap;
  assign wr_level  = ((split && res_p_high) || (plain && res_retry)) ? entry_level : op_level;
  assign ins_en    = split;
  assign ins_fence = res_split_fence;
  assign ins_leaf  = res_p_high ? free_leaf : op_leaf;
  assign ins_fill  = res_p_high ? 6'd17 : 6'd16;
  assign ins_swap  = res_p_high ? 1'b0 : !entry_swap;
  assign ins_level = res_p_high ? op_level : entry_level;
  assign take_en   = split;
  assign take_leaf = free_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      write_pending <= 1'b0;
    end else if (phase[WINDOW-1]) begin
      write_pending <= merge_done;
    end
  end

  assign write0_address = split ? {free_leaf, 1'b0} : {op_leaf, entry_swap};

  always_ff @(posedge clk) begin
    if (phase[WINDOW-1]) begin
      write1_address <= split ? {free_leaf, 1'b1} : {op_leaf, !entry_swap};
    end
  end

  // ==========================================================================
  // Operation select, end of the window
  // ==========================================================================

  logic retry_any;
  logic remainder_any;
  logic take_retry;
  logic take_remainder;
  logic take_queue;
  logic take_rework;
  logic take_remove;
  logic select;

  assign select         = phase[WINDOW-1] && !clearing;
  assign retry_any      = retry_now || retry_pending;
  assign remainder_any  = remainder_valid && !retry_now;
  assign take_retry     = !hold && retry_any;
  assign take_remainder = !hold && !retry_any && remainder_any;
  assign take_queue     = !hold && !retry_any && !remainder_any && !queue_empty;
  assign take_rework    = !hold && !retry_any && !remainder_any && queue_empty && rework_request;
  assign take_remove    = !hold && !retry_any && !remainder_any && queue_empty && !rework_request && remove_request;

  assign pop             = select && take_queue;
  assign select_continue = select && (take_retry || take_remainder);
  assign op_pending      = remainder_valid || retry_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      op_valid        <= 1'b0;
      op_merge        <= 1'b0;
      retry_pending   <= 1'b0;
      remainder_valid <= 1'b0;
    end else begin
      if (phase[1] && op_valid && op_kind == KIND_UPDATE) begin
        remainder_valid <= hi_below || crossing;
      end
      if (select) begin
        op_valid        <= take_retry || take_remainder || take_queue || take_rework || take_remove;
        op_merge        <= take_retry || take_remainder || take_queue || take_rework;
        retry_pending   <= hold && retry_any;
        remainder_valid <= hold && remainder_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      if (take_remainder || take_queue || take_rework || take_remove) begin
        key_round <= take_queue;
      end
      if (take_remainder) begin
        op_kind  <= KIND_UPDATE;
        op_start <= remainder_start;
        op_last  <= remainder_last;
      end else if (take_queue) begin
        op_kind  <= KIND_UPDATE;
        op_start <= head_start;
        op_last  <= head_last;
        op_gen   <= head_generation;
      end else if (take_rework) begin
        op_kind  <= KIND_REWORK;
        op_start <= rework_key;
        op_last  <= rework_key;
      end else if (take_remove) begin
        op_kind <= KIND_REMOVE;
      end
    end
  end

  // Search key
  // The directory registers the key a cycle ahead of each search, the op's
  // key at the window end and the walk's key at the end of phase 0. The
  // granule can step in the select cycle (a retry after a full leaf), so the
  // op's key is rounded with the next mask, which is the mask of the search.
  logic [UNIT_W-1:0] select_start;
  logic              select_round;
  logic [UNIT_W-1:0] op_key_next;

  always_comb begin
    if (take_remainder) begin
      select_start = remainder_start;
      select_round = 1'b0;
    end else if (take_queue) begin
      select_start = head_start;
      select_round = 1'b1;
    end else if (take_rework) begin
      select_start = rework_key;
      select_round = 1'b0;
    end else begin
      select_start = op_start;
      select_round = key_round;
    end
  end

  assign op_key_next     = select_round ? (select_start & ~UNIT_W'(mask_next)) : select_start;
  assign search_key_load = phase[WINDOW-1] || phase[0];
  assign search_key_next = phase[0] ? walk_key_next : op_key_next;

  // ==========================================================================
  // Row data and bypass
  // ==========================================================================

  // The row register holds row 0 of the merge's result from the pack cycle
  // and row 1 from the cycle after. Row 1 of the previous op is written in
  // phase 4, after this op and the drain have read their rows, so a read of
  // that address takes the pending data instead. Once row 1 is written, the
  // register holds the drain's row from its check to its write-back.
  // A drain row that is pending as row 1 is already in the register, so
  // the register then holds, and the load takes the SRAM data straight.
  logic pack_second;
  logic drain_pending;
  logic load_pack;
  logic load_drain;
  logic bypass_next;

  always_ff @(posedge clk) begin
    pack_second   <= step_pack;
    drain_pending <= phase[3] && bypass_next;
  end

  assign load_pack  = step_pack || pack_second;
  assign load_drain = drain_write_next && !drain_pending;

  always_ff @(posedge clk) begin
    if (load_pack || load_drain) begin
      row_word <= ({ROW_SLOTS*EXTENT_W{load_pack}} & pack_row) | ({ROW_SLOTS*EXTENT_W{load_drain}} & sram_rdata);
    end
  end

  always_comb begin
    if (phase[1]) begin
      bypass_next = write_pending && (write1_address == {found_leaf, found_swap});
    end else if (phase[2]) begin
      bypass_next = write_pending && (write1_address == {op_leaf, !entry_swap});
    end else if (phase[3]) begin
      bypass_next = write_pending && (write1_address == drain_address);
    end else begin
      bypass_next = 1'b0;
    end
  end

  // Every byte of the row has a select register of its own, kept apart in
  // synthesis. The row data feeds the merge flags straight from the SRAM in
  // the same cycle, so a select must reach its eight lines without a buffer
  // tree.
  for (genvar e = 0; e < ROW_SLOTS; e++) begin : g_bypass
    for (genvar b = 0; b < 8; b++) begin : g_byte
      (* keep *) logic bypass;

      always_ff @(posedge clk) begin
        bypass <= bypass_next;
      end

      assign row_data[EXTENT_W*e+8*b +: 8] = bypass ? row_word[EXTENT_W*e+8*b +: 8]
                                                    : sram_rdata[EXTENT_W*e+8*b +: 8];
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // The strobes and the address are registered a cycle ahead. Only the read
  // of row 0 takes its address straight from the directory's result, and
  // clearing masks a write in its own cycle.
  logic             port_read;
  logic             port_write;
  logic [5:0]       port_address;
  logic             read_next;
  logic             write_next;
  logic [5:0]       address_next;

  assign read_next  = ((phase[0] || phase[1]) && op_merge && !clearing) || drain_read_next;
  assign write_next = merge_done || (phase[3] && write_pending && !clearing) || drain_write_next;

  always_comb begin
    if (phase[1]) begin
      address_next = {found_leaf, !found_swap};
    end else if (phase[2]) begin
      address_next = drain_address_next;
    end else if (phase[3]) begin
      address_next = write1_address;
    end else if (phase[4]) begin
      address_next = drain_address;
    end else begin
      address_next = write0_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read  <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_read  <= read_next;
      port_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= address_next;
  end

  assign sram_write   = port_write && !clearing;
  assign sram_enable  = port_read || sram_write;
  assign sram_address = phase[1] ? {found_leaf, found_swap} : port_address;

  // Write data
  // Every write takes the row register. The drain's masks clear the slots
  // that it sends and cut a split extent at the floor.
  for (genvar e = 0; e < ROW_SLOTS; e++) begin : g_write
    logic [EXTENT_W-1:0] word;

    assign word = row_word[EXTENT_W*e +: EXTENT_W];

    assign sram_wdata[EXTENT_W*e +: EXTENT_W] = drain_split[e]
                                              ? {word[EX_COARSE:EX_GEN_LO], drain_floor, word[EX_START_HI:EX_START_LO]}
                                              : (word | {EXTENT_W{drain_clear[e]}});
  end

endmodule
