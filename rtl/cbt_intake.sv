// ----------------------------------------------------------------------------
// cbt_intake.sv - command port, session match, unit conversion
// ----------------------------------------------------------------------------

module cbt_intake
  import cbt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_rst_n,
  input  logic                      port_rst_n,

  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [127:0]              cmd_data,

  input  logic [SESSIONS-1:0]       session_active,
  input  logic                      update_valid,
  input  logic [2:0]                update_session,
  input  logic [31:0]               update_nsid,
  input  logic                      update_lba_4k,

  output logic                      alloc_valid,
  output logic                      alloc_miss,
  output logic [15:0]               alloc_tag,

  output logic [SESSIONS-1:0]       match_select,
  output logic                      match_lba_4k,
  output logic [38:0]               match_slba,
  output logic [BLOCKS_W-1:0]       match_nlb,
  output logic [13:0]               match_units_512,
  output logic                      match_beyond_4k,
  output logic                      match_beyond_512
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The ready register loads the same value as the slices' reset copies,
  // and is kept apart from them so that it stays beside its port.
  (* keep *) logic ready_q;

  logic         command_valid_q;
  logic [127:0] command_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      ready_q         <= 1'b1;
      command_valid_q <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_q <= cmd_data;
  end

  // ready_q resets two edges after rst_n falls. Gating it with the
  // synchronizer output keeps the port from taking a command at those edges.
  assign cmd_ready = ready_q && port_rst_n;

  logic [31:0] nsid;
  logic [63:0] slba;
  logic [15:0] nlb;

  assign nsid      = command_q[31:0];
  assign slba      = command_q[95:32];
  assign nlb       = command_q[111:96];
  assign alloc_tag = command_q[127:112];

  // --------------------------------------------------------------------------
  // Session match
  // --------------------------------------------------------------------------

  // The table is held in the control unit at the hub. This copy keeps the
  // long wires out of the match path, and is written entry by entry.
  logic [SESSIONS-1:0][31:0] nsid_q;
  logic [SESSIONS-1:0]       lba_4k_q;
  logic [SESSIONS-1:0]       active_q;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      nsid_q   <= '0;
      lba_4k_q <= '0;
    end else if (update_valid) begin
      nsid_q[update_session]   <= update_nsid;
      lba_4k_q[update_session] <= update_lba_4k;
    end
  end

  always_ff @(posedge clk) begin
    active_q <= session_active;
  end

  logic [SESSIONS-1:0] hit;
  logic [SESSIONS-1:0] first;

  always_comb begin
    for (int n = 0; n < SESSIONS; n++) begin
      hit[n] = active_q[n] && (nsid_q[n] == nsid);
    end
  end

  // Lowest numbered session wins
  assign first = hit & (~hit + SESSIONS'(1));

  assign alloc_valid = command_valid_q;
  assign alloc_miss  = ~|hit;

  // --------------------------------------------------------------------------
  // Unit conversion and range check
  // --------------------------------------------------------------------------

  // Both LBA sizes are converted here. The launch register selects one by
  // the matched session's lba_4k, which keeps the match out of this path.
  logic [64:0] last_sum;
  logic [13:0] units_512;
  logic        beyond_4k;
  logic        beyond_512;

  assign last_sum  = {1'b0, slba} + {49'd0, nlb};
  assign units_512 = 14'(({14'd0, slba[2:0]} + {1'b0, nlb}) >> 3);

  // Last unit above 2**36 - 2, or a carry out of the 64-bit sum
  assign beyond_4k  = last_sum[64] || (|last_sum[63:36]) || (&last_sum[35:0]);
  assign beyond_512 = last_sum[64] || (|last_sum[63:39]) || (&last_sum[38:3]);

  // --------------------------------------------------------------------------
  // Match register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_select <= '0;
    end else begin
      match_select <= command_valid_q ? first : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid_q) begin
      match_lba_4k     <= |(first & lba_4k_q);
      match_slba       <= slba[38:0];
      match_nlb        <= nlb;
      match_units_512  <= units_512;
      match_beyond_4k  <= beyond_4k;
      match_beyond_512 <= beyond_512;
    end
  end

endmodule
