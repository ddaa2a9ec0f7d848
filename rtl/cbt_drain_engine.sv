// ----------------------------------------------------------------------------
// cbt_drain_engine.sv - drain walk, stream buffer and drain link
// ----------------------------------------------------------------------------

module cbt_drain_engine
  import cbt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clearing,

  // Request
  input  logic                              drain_start,
  input  logic [GEN_W-1:0]                  drain_tag,
  output logic                              drain_busy,

  // Queue position
  input  logic [4:0]                        write_pointer,
  input  logic [4:0]                        read_pointer,

  // Window
  input  logic                              phase_search,
  input  logic                              phase_decide,
  input  logic                              phase_row_check,
  input  logic                              phase_row_write,
  input  logic                              window_end,
  input  logic                              select_continue,
  input  logic                              op_merge,
  input  logic [4:0]                        op_leaf,
  input  logic                              merge_done,
  output logic                              hold,

  // Wholly-dirty mark
  input  logic                              mark_set,
  input  logic [GEN_W-1:0]                  mark_generation,
  output logic                              mark_clear,

  // Directory search
  output logic                              walk_search,
  output logic [UNIT_W-1:0]                 walk_key_next,
  input  logic [4:0]                        found_leaf,
  input  logic [5:0]                        found_fill,
  input  logic                              found_swap,
  input  logic [UNIT_W-1:0]                 found_lo,
  input  logic [UNIT_W-1:0]                 found_next,
  input  logic                              found_last,

  // Merge hand-over
  output logic                              drain_all,
  input  logic [LEAF_SLOTS-1:0]             res_drained,
  input  logic [LEAF_SLOTS*EXTENT_W-1:0]    res_leaf,

  // Row step
  output logic                              row_read_next,
  output logic                              row_write_next,
  output logic [5:0]                        row_address_next,
  output logic [5:0]                        row_address,
  // The coarse bit of a slot is not checked
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ROW_SLOTS*EXTENT_W-1:0]     row_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROW_SLOTS*EXTENT_W-1:0]     row_word,
  output logic [ROW_SLOTS-1:0]              row_clear,
  output logic [ROW_SLOTS-1:0]              row_split,
  output logic [REGION_W-1:0]               row_floor,

  // Leaf removal
  input  logic [4:0]                        free_leaf,
  input  logic                              free_any,
  output logic                              remove_request,
  output logic                              remove_live,
  output logic [4:0]                        remove_leaf,
  input  logic                              remove_ack,

  // Drain link to the port station
  output logic                              link_valid,
  input  logic                              link_ready,
  output logic                              link_last,
  output logic [EXTENT_W-1:0]               link_data
);

  // ==========================================================================
  // Drain state
  // ==========================================================================

  logic              waiting;
  logic [4:0]        marker;
  logic              opening;
  logic              walking;
  logic              finishing;
  logic              walk_done;
  logic              end_sent;
  logic              whole_pending;
  logic [GEN_W-1:0]  whole_generation;
  logic              start_walk;
  logic              end_taken;

  // Walk position
  logic [UNIT_W-1:0] position;
  logic              second_row;
  logic [4:0]        step_leaf;
  logic              merged_since;

  // Highest last unit loaded in this drain
  logic              has_floor;
  logic [UNIT_W-1:0] floor_unit;
  logic [UNIT_W-1:0] floor_next;

  // Decision of the window
  logic              piggyback;
  logic              row_step;
  logic              step_row;
  logic              step_half;
  logic              step_final;
  logic              step_floor;
  logic [4:0]        step_id;
  logic [15:0]       step_fill;
  logic              row0_survived;

  // Stream buffer
  logic [1:0][ROW_SLOTS-1:0]              slot_valid;
  logic [1:0][ROW_SLOTS-1:0][EXTENT_W-1:0] slot_data;
  (* keep *) logic [1:0][ROW_SLOTS-1:0]   send_pick;
  logic [LEAF_SLOTS-1:0]                  top_load;
  logic                                   floor_update;

  logic              buffer_empty;
  logic [1:0]        half_free;

  // Link loads
  logic              link_free;
  logic              link_pending;
  logic              end_pending;
  logic              load_whole;
  logic              load_extent;
  logic              load_end;

  assign half_free[0]  = ~|slot_valid[0];
  assign half_free[1]  = ~|slot_valid[1];
  assign buffer_empty  = half_free[0] && half_free[1];

  // ==========================================================================
  // Request and start
  // ==========================================================================

  // The walk starts once every update queued before the request has been
  // taken and no piece of it is left as a remainder or retry. The drain ends
  // as its end transfer enters the port station, which may still hold it
  // until the port accepts it.
  logic accept;

  assign accept     = drain_start && !drain_busy;
  assign start_walk = waiting && window_end && (read_pointer == marker) && !select_continue && !clearing;
  assign end_taken  = link_valid && link_ready && link_last;
  assign mark_clear = opening && mark_set && gen_at_or_below(mark_generation, drain_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy    <= 1'b0;
      waiting       <= 1'b0;
      opening       <= 1'b0;
      walk_done     <= 1'b0;
      end_sent      <= 1'b0;
      whole_pending <= 1'b0;
    end else begin
      opening <= start_walk;
      if (accept) begin
        drain_busy <= 1'b1;
        waiting    <= 1'b1;
        walk_done  <= 1'b0;
        end_sent   <= 1'b0;
      end
      if (start_walk) begin
        waiting <= 1'b0;
      end
      if (opening) begin
        whole_pending <= mark_set;
      end
      if (window_end && finishing) begin
        walk_done <= 1'b1;
      end
      if (load_whole) begin
        whole_pending <= 1'b0;
      end
      if (load_end) begin
        end_sent <= 1'b1;
      end
      if (end_taken) begin
        drain_busy <= 1'b0;
        walk_done  <= 1'b0;
        end_sent   <= 1'b0;
      end
      if (clearing && drain_busy) begin
        waiting       <= 1'b0;
        opening       <= 1'b0;
        whole_pending <= 1'b0;
        walk_done     <= !end_taken;
      end
    end
  end

  // Queue position of the request
  always_ff @(posedge clk) begin
    if (accept) begin
      marker <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      whole_generation <= mark_generation;
    end
  end

  // ==========================================================================
  // Walk decision, phase 2
  // ==========================================================================

  logic              decide;
  logic              same_leaf;
  logic              restart;
  logic              row_now;
  logic              fresh;
  logic              piggyback_now;
  logic              step_now;
  logic              final_now;
  logic              advance;

  // The search key register loads the walk key at the end of phase 0.
  // The position moves only at the opening, which falls in phase 0, and in
  // the decision cycle, so the key needs no other term.
  assign walk_search   = phase_search && walking && !finishing;
  assign walk_key_next = opening ? '0 : position;

  // A merge may take the drain's leaf whole only while nothing of that leaf
  // has been sent, because it also hands over extents merged in after a row
  // step, which could lie below extents already sent.
  assign decide        = phase_decide && walking && !finishing && !clearing;
  assign same_leaf     = op_merge && (op_leaf == found_leaf);
  assign restart       = (found_leaf != step_leaf) || merged_since;
  assign row_now       = second_row && !restart;
  assign fresh         = !has_floor || (found_lo > floor_unit);
  assign piggyback_now = decide && same_leaf && buffer_empty && fresh;
  assign step_now      = decide && !same_leaf && (half_free[0] || half_free[1]);
  assign final_now     = row_now || (found_fill <= 6'(ROW_SLOTS));
  assign advance       = piggyback_now || (step_now && final_now);

  // The merge loads its flags after the decision cycle, so it takes the
  // registered decision and the compare above stays off its path.
  assign drain_all = piggyback;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      walking      <= 1'b0;
      finishing    <= 1'b0;
      piggyback    <= 1'b0;
      row_step     <= 1'b0;
      hold         <= 1'b0;
      second_row   <= 1'b0;
      merged_since <= 1'b0;
    end else begin
      if (opening) begin
        walking      <= 1'b1;
        finishing    <= 1'b0;
        second_row   <= 1'b0;
        merged_since <= 1'b0;
      end
      if (window_end) begin
        piggyback <= 1'b0;
        row_step  <= 1'b0;
        if (finishing) begin
          walking   <= 1'b0;
          finishing <= 1'b0;
        end
      end
      if (merge_done && op_leaf == step_leaf) begin
        merged_since <= 1'b1;
      end
      if (decide) begin
        piggyback <= piggyback_now;
        row_step  <= step_now;
        // A restart is kept until the next row 0 step. A leaf that is removed
        // and then taken by a split can hold the position again with no merge
        // recorded, and its old row 0 step no longer stands.
        if (restart) begin
          second_row <= 1'b0;
        end
        // Two empty windows let a leaf that updates keep busy be stepped
        if (same_leaf && buffer_empty && !fresh) begin
          hold <= 1'b1;
        end
        if (step_now && !final_now) begin
          second_row   <= 1'b1;
          step_leaf    <= found_leaf;
          merged_since <= 1'b0;
        end
        if (advance) begin
          second_row <= 1'b0;
          hold       <= 1'b0;
          if (found_last) begin
            finishing <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      position <= '0;
    end else if (advance && !found_last) begin
      position <= found_next;
    end
  end

  // The SRAM port registers its strobes and address, so the row read of
  // phase 3 is announced in the decision cycle.
  assign row_read_next    = step_now;
  assign row_address_next = {found_leaf, row_now ^ found_swap};

  always_ff @(posedge clk) begin
    if (step_now) begin
      step_row    <= row_now;
      step_final  <= final_now;
      step_floor  <= !fresh;
      step_id     <= found_leaf;
      row_address <= row_address_next;
      step_half   <= !half_free[0];
      for (int k = 0; k < ROW_SLOTS; k++) begin
        step_fill[k] <= (found_fill > {1'b0, row_now, 4'(k)});
      end
    end
  end

  // ==========================================================================
  // Row step, phases 3 to 5
  // ==========================================================================

  // The row read in phase 3 is checked in phase 4 and its slot flags are
  // registered. The word itself waits in the sequencer's row register, so
  // the write-back in phase 5 is that register with the sent slots cleared.
  // An extent that a later write has stretched below the floor is split
  // there: the part above the floor is sent and the part below stays, so the
  // report keeps ascending and no unit is lost.
  logic [ROW_SLOTS-1:0]                taken;
  logic [ROW_SLOTS-1:0]                split;
  logic [ROW_SLOTS-1:0]                loaded;
  logic [ROW_SLOTS-1:0]                survived;
  logic [ROW_SLOTS-1:0]                row_loaded;
  logic [ROW_SLOTS-1:0]                row_survived;
  logic [ROW_SLOTS-1:0][EXTENT_W-1:0] load_word;

  // floor_next is registered a cycle after floor_unit to keep the increment
  // off the write-back path. The floor moves only in the cycle after a load,
  // never later than phase 0, and the split write-back is in phase 5.
  always_ff @(posedge clk) begin
    floor_next <= floor_unit + UNIT_W'(1);
  end

  // Copies of the drain tag and the floor, one for the four slots of each
  // SRAM bank, so that the slot compares see a light load. The copies are a
  // cycle late, which a check never sees: the tag changes only while no
  // drain is busy, and the floor only in the first cycles of a window.
  logic [3:0][GEN_W-1:0]  bank_tag;
  logic [3:0][UNIT_W-1:0] bank_floor;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    (* keep *) logic [GEN_W-1:0]  tag;
    (* keep *) logic [UNIT_W-1:0] floor;

    always_ff @(posedge clk) begin
      tag   <= drain_tag;
      floor <= floor_unit;
    end

    assign bank_tag[b]   = tag;
    assign bank_floor[b] = floor;
  end

  for (genvar k = 0; k < ROW_SLOTS; k++) begin : g_slot
    logic [EX_GEN_HI:0]  word;
    logic [EXTENT_W-1:0] kept;
    logic                old_enough;
    logic                above_floor;
    logic                over_floor;
    logic                present;

    assign word        = row_rdata[EXTENT_W*k +: EX_GEN_HI+1];
    assign old_enough  = gen_at_or_below(word[EX_GEN_HI:EX_GEN_LO], bank_tag[k/4]);
    assign above_floor = !step_floor || (word[EX_START_HI:EX_START_LO] > bank_floor[k/4]);
    assign over_floor  = (word[EX_START_HI:REGION_W] == bank_floor[k/4][UNIT_W-1:REGION_W])
                      && (word[EX_LEN_HI:EX_LEN_LO] > bank_floor[k/4][REGION_W-1:0]);
    assign present     = (word[EX_START_HI:EX_START_LO] != START_NONE);
    assign taken[k]    = step_fill[k] && old_enough && above_floor;
    assign split[k]    = step_fill[k] && old_enough && !above_floor && over_floor;
    assign loaded[k]   = (taken[k] && present) || split[k];
    assign survived[k] = step_fill[k] && present && !taken[k];

    assign kept         = row_word[EXTENT_W*k +: EXTENT_W];
    assign load_word[k] = row_split[k] ? {kept[EX_COARSE:EX_LEN_LO], floor_next} : kept;
  end

  logic row_check;
  logic row_write;
  logic row_load;
  logic leaf_load;
  logic emptied;

  assign row_check      = phase_row_check && row_step;
  assign row_write      = phase_row_write && row_step;
  assign row_write_next = row_check && !clearing;
  assign row_load       = row_write && !clearing;
  assign leaf_load      = window_end && piggyback && !clearing;
  assign emptied        = !(|row_survived) && !(step_row && row0_survived);
  assign row_floor      = floor_unit[REGION_W-1:0];

  // The clear and split masks are zero outside the write-back, because the
  // op's own row writes take the same register unchanged.
  always_ff @(posedge clk) begin
    row_clear <= row_check ? taken : '0;
    row_split <= row_check ? split : '0;
  end

  always_ff @(posedge clk) begin
    if (row_check) begin
      row_loaded   <= loaded;
      row_survived <= survived;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load && !step_final) begin
      row0_survived <= |row_survived;
    end
  end

  // Leaf removal requests
  // Removals are the lowest-priority op, so every leaf that a walk empties
  // keeps a flag until it is removed. A merge op on the leaf clears the flag
  // at the window end, where its pack would. A merge into an empty leaf
  // never waits for a free leaf, so the pack always follows.
  // A walk that reads a leaf in the window of its removal flags it again
  // after it is free. The lowest free leaf therefore has its flag cleared,
  // since the directory names it a cycle before a split can take it.
  // All terms come from registers, to keep off the late pack enables.
  logic [LEAVES-1:0] removal_flag;
  logic [LEAVES-1:0] removal_set;
  logic [LEAVES-1:0] removal_clear;
  logic [4:0]        removal_first;

  always_comb begin
    for (int p = 0; p < LEAVES; p++) begin
      removal_set[p]   = row_load && step_final && emptied && (step_id == 5'(p));
      removal_clear[p] = (window_end && op_merge && op_leaf == 5'(p))
                      || (free_any && free_leaf == 5'(p))
                      || (remove_ack && remove_leaf == 5'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      removal_flag   <= '0;
      remove_request <= 1'b0;
    end else begin
      removal_flag   <= (removal_flag | removal_set) & ~removal_clear;
      remove_request <= |removal_flag;
    end
  end

  // Lowest flagged leaf
  always_comb begin
    removal_first = '0;
    for (int p = LEAVES - 1; p >= 0; p--) begin
      if (removal_flag[p]) begin
        removal_first = 5'(p);
      end
    end
  end

  // The leaf is taken at the window end, as the op select sees the request,
  // and its flag is registered again for phase 1, after the merge of the
  // window end may have cleared it. A removal never takes an unflagged leaf.
  always_ff @(posedge clk) begin
    if (window_end) begin
      remove_leaf <= removal_first;
    end
    remove_live <= removal_flag[remove_leaf];
  end

  // ==========================================================================
  // Stream buffer
  // ==========================================================================

  // Lowest and highest set slot of a row, by prefix OR
  function automatic logic [ROW_SLOTS-1:0] lowest_slot(input logic [ROW_SLOTS-1:0] valid);
    logic [ROW_SLOTS-1:0] below;
    below = valid << 1;
    for (int step = 1; step < ROW_SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return valid & ~below;
  endfunction

  function automatic logic [ROW_SLOTS-1:0] highest_slot(input logic [ROW_SLOTS-1:0] valid);
    logic [ROW_SLOTS-1:0] above;
    above = valid >> 1;
    for (int step = 1; step < ROW_SLOTS; step = step * 2) begin
      above = above | (above >> step);
    end
    return valid & ~above;
  endfunction

  // The slot sent next is held one-hot in send_pick, updated in the same
  // cycle as slot_valid, so the word select starts at a flop. Sending stays
  // in one half until it is empty and then moves to the other, which is the
  // order the half loaded first would give. Three copies drive the word
  // select, one for each field group of the word, and send_pick itself stays
  // with the pick logic. All four are kept, or synthesis merges them.
  logic [ROW_SLOTS-1:0]      row_lowest;
  logic [1:0][ROW_SLOTS-1:0] leaf_lowest;
  logic [1:0][ROW_SLOTS-1:0] rest_lowest;
  logic [1:0][ROW_SLOTS-1:0] row_pick;
  logic [1:0][ROW_SLOTS-1:0] pick_sent;
  logic [1:0][ROW_SLOTS-1:0] pick_kept;
  logic [1:0][ROW_SLOTS-1:0] pick_leaf;
  logic [1:0]                sending;
  logic [1:0]                rest;
  logic                      any_valid;

  assign any_valid   = !buffer_empty;
  assign row_lowest  = lowest_slot(row_loaded);
  assign leaf_lowest = {lowest_slot(res_drained[LEAF_SLOTS-1:ROW_SLOTS]), lowest_slot(res_drained[ROW_SLOTS-1:0])};

  // Candidates of each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [ROW_SLOTS-1:0] remaining;

    assign remaining      = slot_valid[h] & ~send_pick[h];
    assign rest[h]        = |remaining;
    assign sending[h]     = |send_pick[h];
    assign rest_lowest[h] = lowest_slot(remaining);
    assign row_pick[h]    = (row_load && step_half == 1'(h)) ? row_lowest : '0;
  end

  // Next pick after a send, without one and after a leaf load
  for (genvar h = 0; h < 2; h++) begin : g_next
    assign pick_sent[h] = (rest_lowest[h] | row_pick[h]) & {ROW_SLOTS{sending[h] || !rest[1-h]}};
    assign pick_kept[h] = send_pick[h] | (row_pick[h] & {ROW_SLOTS{buffer_empty}});
  end

  assign pick_leaf[0] = leaf_lowest[0];
  assign pick_leaf[1] = (res_drained[ROW_SLOTS-1:0] == '0) ? leaf_lowest[1] : '0;

  // The pick, the slot flags and the link word each take a kept copy of
  // link_valid and form their own link_free, so that each wide group has an
  // enable tree of its own. One shared link_free synthesizes to about 570
  // more cells.
  (* keep *) logic valid_pick;
  (* keep *) logic valid_slot;
  (* keep *) logic valid_data;
  logic            pick_free;
  logic            slot_free;
  logic            data_free;
  logic            pick_send;
  logic            slot_send;

  assign end_pending  = drain_busy && walk_done && !end_sent;
  assign link_pending = whole_pending || any_valid || end_pending;

  assign link_free   = !link_valid || link_ready;
  assign load_whole  = link_free && whole_pending;
  assign load_extent = link_free && !whole_pending && any_valid;
  assign load_end    = link_free && !whole_pending && !any_valid && end_pending;

  assign pick_free = !valid_pick || link_ready;
  assign slot_free = !valid_slot || link_ready;
  assign data_free = !valid_data || link_ready;
  assign pick_send = pick_free && !whole_pending && any_valid;
  assign slot_send = slot_free && !whole_pending && any_valid;

  logic [1:0][ROW_SLOTS-1:0] pick_next;

  always_comb begin
    if (!rst_n || clearing) begin
      pick_next = '0;
    end else if (leaf_load) begin
      pick_next = pick_leaf;
    end else if (pick_send) begin
      pick_next = pick_sent;
    end else begin
      pick_next = pick_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      slot_valid <= '0;
    end else begin
      if (slot_send) begin
        slot_valid <= slot_valid & ~send_pick;
      end
      if (row_load) begin
        slot_valid[step_half] <= row_loaded;
      end
      if (leaf_load) begin
        slot_valid <= res_drained;
      end
    end
  end

  // Word select copies
  // The length field feeds the subtract in front of link_data, so it has a
  // select copy of its own apart from the generation and coarse bits.
  (* keep *) logic [1:0][ROW_SLOTS-1:0] select_low;
  (* keep *) logic [1:0][ROW_SLOTS-1:0] select_length;
  (* keep *) logic [1:0][ROW_SLOTS-1:0] select_high;

  always_ff @(posedge clk) begin
    send_pick     <= pick_next;
    select_low    <= pick_next;
    select_length <= pick_next;
    select_high   <= pick_next;
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      slot_data[step_half] <= load_word;
    end
    if (leaf_load) begin
      slot_data <= res_leaf;
    end
  end

  // Report word of the picked slot
  logic [EXTENT_W-1:0] send_word;
  logic [REGION_W-1:0] length_m1;
  logic [EXTENT_W-1:0] report_word;

  localparam int LOW_W    = EX_START_HI + 1;
  localparam int LENGTH_W = EX_LEN_HI - EX_LEN_LO + 1;
  localparam int HIGH_W   = EXTENT_W - EX_GEN_LO;

  // Flat copies of the selects and the buffer, because Icarus takes no
  // variable index into a multi-dimensional packed vector here
  logic [LEAF_SLOTS-1:0] low_pick;
  logic [LEAF_SLOTS-1:0] length_pick;
  logic [LEAF_SLOTS-1:0] high_pick;

  assign low_pick    = select_low;
  assign length_pick = select_length;
  assign high_pick   = select_high;

  logic [LEAF_SLOTS-1:0][EXTENT_W-1:0] buffer_word;

  assign buffer_word = slot_data;

  always_comb begin
    logic [EXTENT_W-1:0] word;
    send_word = '0;
    for (int k = 0; k < LEAF_SLOTS; k++) begin
      word = buffer_word[k];
      send_word[LOW_W-1:0] = send_word[LOW_W-1:0]
                           | ({LOW_W{low_pick[k]}} & word[LOW_W-1:0]);
      send_word[EX_LEN_HI:EX_LEN_LO] = send_word[EX_LEN_HI:EX_LEN_LO]
                                     | ({LENGTH_W{length_pick[k]}} & word[EX_LEN_HI:EX_LEN_LO]);
      send_word[EXTENT_W-1:EX_GEN_LO] = send_word[EXTENT_W-1:EX_GEN_LO]
                                      | ({HIGH_W{high_pick[k]}} & word[EXTENT_W-1:EX_GEN_LO]);
    end
  end

  assign length_m1   = send_word[EX_LEN_HI:EX_LEN_LO] - send_word[REGION_W-1:0];
  assign report_word = {send_word[EX_COARSE], send_word[EX_GEN_HI:EX_GEN_LO], length_m1, send_word[EX_START_HI:EX_START_LO]};

  // Floor of the next compares, taken in the cycle after a load from the
  // highest slot loaded. The highest slot is found as the load is registered.
  logic [UNIT_W-1:0] top_last;

  always_comb begin
    top_last = '0;
    for (int k = 0; k < LEAF_SLOTS; k++) begin
      top_last = top_last | ({UNIT_W{top_load[k]}} &
                 {slot_data[k/ROW_SLOTS][k%ROW_SLOTS][EX_START_HI:REGION_W],
                  slot_data[k/ROW_SLOTS][k%ROW_SLOTS][EX_LEN_HI:EX_LEN_LO]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_update <= 1'b0;
      has_floor    <= 1'b0;
    end else begin
      floor_update <= row_load || leaf_load;
      if (opening) begin
        has_floor <= 1'b0;
      end else if (floor_update && |top_load) begin
        has_floor <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      top_load <= step_half ? {highest_slot(row_loaded), 16'd0} : {16'd0, highest_slot(row_loaded)};
    end
    if (leaf_load) begin
      if (res_drained[LEAF_SLOTS-1:ROW_SLOTS] != '0) begin
        top_load <= {highest_slot(res_drained[LEAF_SLOTS-1:ROW_SLOTS]), 16'd0};
      end else begin
        top_load <= {16'd0, highest_slot(res_drained[ROW_SLOTS-1:0])};
      end
    end
    if (floor_update && |top_load) begin
      floor_unit <= top_last;
    end
  end

  // ==========================================================================
  // Drain link register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (link_free) begin
      link_valid <= link_pending;
    end
  end

  // Copies of link_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pick <= 1'b0;
      valid_slot <= 1'b0;
      valid_data <= 1'b0;
    end else begin
      if (pick_free) begin
        valid_pick <= link_pending;
      end
      if (slot_free) begin
        valid_slot <= link_pending;
      end
      if (data_free) begin
        valid_data <= link_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_last <= 1'b0;
    end else if (load_whole || load_extent) begin
      link_last <= 1'b0;
    end else if (load_end) begin
      link_last <= 1'b1;
    end
  end

  // The word is chosen from registered flags alone, so link_ready reaches
  // only the enable.
  always_ff @(posedge clk) begin
    if (data_free) begin
      if (whole_pending) begin
        link_data <= {1'b1, whole_generation, {REGION_W{1'b1}}, START_NONE};
      end else if (any_valid) begin
        link_data <= report_word;
      end else if (end_pending) begin
        link_data <= '0;
      end
    end
  end

endmodule
