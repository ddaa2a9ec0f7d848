// ----------------------------------------------------------------------------
// cbt_directory.sv - sorted leaf directory and free leaf map
// ----------------------------------------------------------------------------

module cbt_directory (
  input  logic        clk,
  input  logic        rst_n,          // synchronous; same effect as clear
  input  logic        clear,          // one empty entry 0 {fence 0, leaf 0, fill 0, swap 0, level 0}; free map = all but leaf 0
  // search (one comparator bank; key registered in the cycle before search_en; result registered, valid in the cycle after search_en, held until the next search)
  input  logic        key_load,
  input  logic [35:0] key_next,
  input  logic        search_en,
  output logic [4:0]  found_index,
  output logic [4:0]  found_leaf,
  output logic [5:0]  found_fill,
  output logic        found_swap,
  output logic [3:0]  found_level,
  output logic [35:0] found_lo,       // fence of the found entry
  output logic [35:0] found_hi,       // next entry's fence - 1, or 36'hF_FFFF_FFFE when it is the last entry
  output logic [35:0] found_next,     // next entry's fence; not valid for the last entry
  output logic        found_last,     // no entry above the found one
  // merge update (pulses, end of the pack phase)
  input  logic        wr_en,          // rewrite entry wr_index (fence unchanged)
  input  logic [4:0]  wr_index,       // held for at least one cycle before wr_en
  input  logic [4:0]  wr_leaf,
  input  logic [5:0]  wr_fill,
  input  logic        wr_swap,
  input  logic [3:0]  wr_level,
  input  logic        ins_en,         // only with wr_en: insert a new entry at wr_index + 1, entries above shift up
  input  logic [35:0] ins_fence,
  input  logic [4:0]  ins_leaf,
  input  logic [5:0]  ins_fill,
  input  logic        ins_swap,
  input  logic [3:0]  ins_level,
  input  logic        take_en,        // mark take_leaf as used (with ins_en)
  input  logic [4:0]  take_leaf,
  // removal (pulse; never in the same cycle as wr_en)
  input  logic        rm_en,          // delete the entry of physical leaf rm_leaf, free the leaf, entries above shift down; entry 0's fence stays 0;
  input  logic [4:0]  rm_leaf,        // held from the cycle before rm_en; no entry holds it: no effect; only one entry is valid: set its fill to 0 instead
  // granule
  input  logic [3:0]  cur_level,
  input  logic [3:0]  cur_level_next,
  input  logic        level_clear,    // every entry's level <= 0
  output logic        rework_needed,  // registered: a valid entry has level < cur_level
  output logic [35:0] rework_key,     // registered: fence of the lowest such entry
  output logic        empty,          // registered: one valid entry and its fill is 0
  output logic [5:0]  free_count,     // registered
  output logic [4:0]  free_leaf,      // registered: lowest free physical leaf
  output logic        free_any,       // registered with free_leaf: a leaf was free
  output logic [5:0]  entries         // number of valid entries
);

  localparam int          DEPTH      = cbt_pkg::LEAVES;
  localparam logic [35:0] LAST_UPPER = 36'hF_FFFF_FFFE;

  // Entry state
  // The entry fields are packed, so that synthesis keeps them as registers.
  // Unpacked arrays written from 32 processes are taken for a memory, which
  // is folded into two wide words whose flops do not carry the entry names.
  logic [35:0]           fence [DEPTH];
  logic [DEPTH-1:0][4:0] leaf;
  logic [DEPTH-1:0][5:0] fill;
  logic [DEPTH-1:0]      swap;
  logic [DEPTH-1:0][3:0] level;
  logic [DEPTH-1:0]      valid;
  logic [5:0]            count;
  logic [DEPTH-1:0]      free_map;
  logic                  reset_all;

  assign reset_all = !rst_n || clear;

  // ==========================================================================
  // Search
  // ==========================================================================

  logic [DEPTH-1:0] covered;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] last;
  logic [4:0]       pick_index;
  logic [4:0]       pick_leaf;
  logic [5:0]       pick_fill;
  logic             pick_swap;
  logic [3:0]       pick_level;
  logic [35:0]      pick_lo;
  logic [35:0]      pick_next;
  logic             pick_last;

  // Search key registers
  // Every group of eight entries compares against a copy of its own, kept
  // apart in synthesis, so that a key bit reaches its comparators without a
  // buffer tree across the directory.
  localparam int KEY_COPIES = DEPTH / 8;

  logic [KEY_COPIES-1:0][35:0] key_copy;

  for (genvar g = 0; g < KEY_COPIES; g++) begin : g_key
    (* keep *) logic [35:0] key;

    always_ff @(posedge clk) begin
      if (key_load) begin
        key <= key_next;
      end
    end

    assign key_copy[g] = key;
  end

  // Fence compare
  always_comb begin
    covered[0] = 1'b1;
    for (int k = 1; k < DEPTH; k++) begin
      covered[k] = valid[k] && (fence[k] <= key_copy[k/8]);
    end
  end

  // Boundary
  assign hit  = covered & ~(covered >> 1);
  assign last = valid & ~(valid >> 1);

  // Entry select
  always_comb begin
    pick_index = '0;
    pick_leaf  = '0;
    pick_fill  = '0;
    pick_swap  = 1'b0;
    pick_level = '0;
    pick_lo    = '0;
    pick_next  = '0;
    pick_last  = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      pick_index = pick_index | ({5{hit[k]}} & 5'(k));
      pick_leaf  = pick_leaf  | ({5{hit[k]}} & leaf[k]);
      pick_fill  = pick_fill  | ({6{hit[k]}} & fill[k]);
      pick_swap  = pick_swap  | (hit[k] & swap[k]);
      pick_level = pick_level | ({4{hit[k]}} & level[k]);
      pick_lo    = pick_lo    | ({36{hit[k]}} & fence[k]);
      if (k + 1 < DEPTH) begin
        pick_next = pick_next | ({36{hit[k]}} & fence[k+1]);
      end
      pick_last  = pick_last  | (hit[k] & last[k]);
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (search_en) begin
      found_index <= pick_index;
      found_leaf  <= pick_leaf;
      found_fill  <= pick_fill;
      found_swap  <= pick_swap;
      found_level <= pick_level;
      found_lo    <= pick_lo;
      found_next  <= pick_next;
      found_last  <= pick_last;
    end
  end

  // The last key is taken from the next fence after the search, so that no
  // entry holds a copy of it.
  assign found_hi = found_last ? LAST_UPPER : found_next - 36'd1;

  // ==========================================================================
  // Update
  // ==========================================================================

  logic             insert;
  logic             remove;
  logic             remove_only;
  logic [DEPTH-1:0] write_hit;
  logic [DEPTH-1:0] insert_hit;
  logic [DEPTH-1:0] move_up;
  logic [DEPTH-1:0] move_down;
  logic [DEPTH-1:0] holds_leaf;
  logic [4:0]       holds_index;
  logic [4:0]       rm_index;
  logic             rm_found;

  // Removal entry
  // The entry that holds the leaf is found a cycle ahead of the removal, and
  // the entries do not change between the two cycles. A leaf is held by one
  // valid entry at most.
  always_comb begin
    holds_index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      holds_leaf[k] = valid[k] && (leaf[k] == rm_leaf);
      holds_index   = holds_index | ({5{holds_leaf[k]}} & 5'(k));
    end
  end

  always_ff @(posedge clk) begin
    rm_index <= holds_index;
    rm_found <= |holds_leaf;
  end

  // The insert is taken from ins_en alone, which never comes without
  // wr_en, so that the late pack enables meet in no gate before their
  // fanout.
  assign insert      = ins_en;
  assign remove      = rm_en && rm_found && valid[1];
  assign remove_only = rm_en && rm_found && !valid[1];

  // Entry decode
  // The write index is decoded a cycle ahead, so that the pack cycle carries
  // only the enables to the entry registers.
  logic [DEPTH-1:0] index_at;
  logic [DEPTH-2:0] index_above;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      index_at[k] <= (int'(wr_index) == k);
    end
    for (int k = 0; k < DEPTH - 1; k++) begin
      index_above[k] <= (int'(wr_index) < k);
    end
  end

  assign write_hit  = index_at & {DEPTH{wr_en}};
  assign insert_hit = {index_at[DEPTH-2:0], 1'b0} & {DEPTH{insert}};
  assign move_up    = {index_above, 1'b0} & {DEPTH{insert}};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      move_down[k] = remove && (int'(rm_index) <= k);
    end
  end

  // Entry registers
  // The word an entry takes is chosen by the decoded write index and the
  // removal flag only, so the late enables reach just the load of each
  // entry. A shift, an insert and a write never meet on one entry, and a
  // removal never comes with a write.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    localparam int BELOW = (k == 0) ? 0 : k - 1;
    localparam int ABOVE = (k == DEPTH - 1) ? k : k + 1;

    logic        take_below;
    logic        take_insert;
    logic        load;
    logic [4:0]  leaf_next;
    logic [5:0]  fill_next;
    logic        swap_next;
    logic [3:0]  level_next;

    if (k == 0) begin : g_first
      assign take_below  = 1'b0;
      assign take_insert = 1'b0;
    end else begin : g_next
      assign take_below  = index_above[k-1];
      assign take_insert = index_at[k-1];
    end

    assign load = move_up[k] || insert_hit[k] || write_hit[k] || move_down[k];

    always_comb begin
      if (remove) begin
        leaf_next  = leaf[ABOVE];
        fill_next  = fill[ABOVE];
        swap_next  = swap[ABOVE];
        level_next = level[ABOVE];
      end else if (take_below) begin
        leaf_next  = leaf[BELOW];
        fill_next  = fill[BELOW];
        swap_next  = swap[BELOW];
        level_next = level[BELOW];
      end else if (take_insert) begin
        leaf_next  = ins_leaf;
        fill_next  = ins_fill;
        swap_next  = ins_swap;
        level_next = ins_level;
      end else begin
        leaf_next  = wr_leaf;
        fill_next  = wr_fill;
        swap_next  = wr_swap;
        level_next = wr_level;
      end
    end

    // Only entry 0 is reset; the other entries are ignored while not valid.
    always_ff @(posedge clk) begin
      if (k == 0 && reset_all) begin
        leaf[k]  <= '0;
        fill[k]  <= '0;
        swap[k]  <= 1'b0;
        level[k] <= '0;
      end else begin
        if (load) begin
          leaf[k]  <= leaf_next;
          fill[k]  <= fill_next;
          swap[k]  <= swap_next;
          level[k] <= level_next;
        end
        if (k == 0 && remove_only) begin
          fill[k] <= '0;
        end
        if (level_clear) begin
          level[k] <= '0;
        end
      end
    end

    // Fence
    if (k == 0) begin : g_base
      assign fence[k] = '0;
    end else begin : g_fence
      logic [35:0] fence_next;

      assign fence_next = remove ? fence[ABOVE] : (take_below ? fence[BELOW] : ins_fence);

      always_ff @(posedge clk) begin
        if (move_up[k] || insert_hit[k] || move_down[k]) begin
          fence[k] <= fence_next;
        end
      end
    end
  end

  // Valid entries
  always_ff @(posedge clk) begin
    if (reset_all) begin
      valid <= DEPTH'(1);
      count <= 6'd1;
    end else if (insert) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
      count <= count + 6'd1;
    end else if (remove) begin
      valid <= valid >> 1;
      count <= count - 6'd1;
    end
  end

  assign entries = count;

  // Free map
  always_ff @(posedge clk) begin
    if (reset_all) begin
      free_map   <= ~DEPTH'(1);
      free_count <= 6'(DEPTH - 1);
    end else if (take_en) begin
      free_map[take_leaf] <= 1'b0;
      free_count          <= free_count - 6'd1;
    end else if (remove) begin
      free_map[rm_leaf] <= 1'b1;
      free_count        <= free_count + 6'd1;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Lowest set bit
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] prefix;
    prefix = bits;
    for (int stage = 0; stage < 5; stage++) begin
      prefix = prefix | (prefix << (1 << stage));
    end
    return bits & ~(prefix << 1);
  endfunction

  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] stale_up;
  logic [DEPTH-1:0] stale_held;
  logic [DEPTH-1:0] stale_first;
  logic [DEPTH-1:0] free_first;
  logic [35:0]      stale_key;
  logic [4:0]       lowest_free;

  // Entries below the granule, and below the next granule up
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      stale[k]    = valid[k] && (level[k] < cur_level);
      stale_up[k] = valid[k] && (level[k] <= cur_level);
    end
  end

  // Rework key, one cycle later
  // The stale vector is registered and the key is selected in the next
  // cycle. Between the two cycles only the granule can move, because the
  // entries change in the search and pack cycles only. When it grows by one
  // step, the vector for the next granule up is the one registered. A level
  // clear leaves no stale entry, so that key is never taken.
  always_ff @(posedge clk) begin
    stale_held <= (cur_level_next != cur_level) ? stale_up : stale;
  end

  assign stale_first = lowest(stale_held);
  assign free_first  = lowest(free_map);

  always_comb begin
    stale_key   = '0;
    lowest_free = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stale_key   = stale_key | ({36{stale_first[k]}} & fence[k]);
      lowest_free = lowest_free | ({5{free_first[k]}} & 5'(k));
    end
  end

  // Status registers
  always_ff @(posedge clk) begin
    if (reset_all) begin
      rework_needed <= 1'b0;
      empty         <= 1'b1;
      free_leaf     <= 5'd1;
      free_any      <= 1'b1;
    end else begin
      rework_needed <= |stale;
      empty         <= !valid[1] && (fill[0] == 6'd0);
      free_leaf     <= lowest_free;
      free_any      <= |free_map;
    end
  end

  always_ff @(posedge clk) begin
    rework_key <= stale_key;
  end

endmodule
