// ----------------------------------------------------------------------------
// cbt_granule_ctrl.sv - granule level and rework requests
// ----------------------------------------------------------------------------

module cbt_granule_ctrl
  import cbt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clearing,

  // Directory status
  input  logic [5:0] free_count,
  input  logic       rework_needed,
  input  logic       tree_empty,

  // Slice activity
  input  logic       no_free_leaf,
  input  logic       queue_empty,
  input  logic       op_pending,
  input  logic       drain_busy,
  input  logic       removal_pending,

  output logic [5:0] free_leaves,
  output logic [3:0] level,
  output logic [7:0] mask,
  output logic [3:0] level_next,
  output logic [7:0] mask_next,
  output logic       level_clear,
  output logic       rework_request
);

  // The directory flags stale leaves one cycle after a level change, so the
  // low-water doubling waits that cycle to avoid a second step.
  logic       settle;
  logic       low_water;
  logic       grow;
  logic [1:0] water;

  // A rework frees no leaf, so a low-water doubling needs fewer free leaves
  // than the last one had, unless the free leaves rose above the low water
  // in between.
  assign low_water   = (free_count < 6'(water)) && !rework_needed && !settle;
  assign grow        = (level != 4'(MAX_LEVEL)) && (low_water || no_free_leaf);
  assign level_clear = !grow && tree_empty && !drain_busy && (level != 4'd0);

  // Next level
  // The directory and the search key register take the next level and
  // mask, so that they hold the granule of the cycle in which they are used.
  logic settle_next;

  always_comb begin
    level_next  = level;
    mask_next   = mask;
    settle_next = 1'b0;
    if (!rst_n || clearing) begin
      level_next = '0;
      mask_next  = '0;
    end else if (grow) begin
      level_next  = level + 4'd1;
      mask_next   = {mask[6:0], 1'b1};
      settle_next = 1'b1;
    end else if (level_clear) begin
      level_next  = '0;
      mask_next   = '0;
      settle_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    level  <= level_next;
    mask   <= mask_next;
    settle <= settle_next;
  end

  // Low-water mark
  always_ff @(posedge clk) begin
    if (!rst_n || clearing || free_count > 6'(LOW_WATER)) begin
      water <= 2'(LOW_WATER + 1);
    end else if (grow) begin
      water <= free_count[1:0];
    end
  end

  // An empty tree still holds its one leaf, which counts as free
  assign free_leaves = free_count + 6'(tree_empty);

  // Leaves that a drain emptied are removed first: a rework of such a leaf
  // would count as a merge into it and void its removal.
  assign rework_request = rework_needed && queue_empty && !op_pending && !drain_busy && !removal_pending && !clearing;

endmodule
