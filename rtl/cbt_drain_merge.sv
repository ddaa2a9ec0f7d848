// ----------------------------------------------------------------------------
// cbt_drain_merge.sv - drain links onto the two-lane report port
// ----------------------------------------------------------------------------

module cbt_drain_merge
  import cbt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hub_rst_n,

  // Drain links, one per session
  input  logic [SESSIONS-1:0]               link_valid,
  output logic [SESSIONS-1:0]               link_ready,
  input  logic [SESSIONS-1:0]               link_last,
  input  logic [SESSIONS-1:0][EXTENT_W-1:0] link_data,

  // Drain bookkeeping
  input  logic [SESSIONS-1:0]               drain_set,
  input  logic                              report_hold,
  output logic [SESSIONS-1:0]               drain_active,
  output logic                              tlast_held,

  // Report port
  output logic                              rpt_tvalid,
  input  logic                              rpt_tready,
  output logic [127:0]                      rpt_tdata,
  output logic [15:0]                       rpt_tkeep,
  output logic [7:0]                        rpt_tuser,
  output logic                              rpt_tlast
);

  localparam int LINK_W = EXTENT_W + 1;

  // Beat: user 8, keep 2 (one a lane), data 128. The hub station also
  // carries the sessions whose end marker the beat holds, the port rpt_tlast.
  localparam int BEAT_W = 8 + 2 + 2 * EXTENT_W;
  localparam int HUB_W  = SESSIONS + BEAT_W;
  localparam int PORT_W = 1 + BEAT_W;

  function automatic logic [2:0] session_of(input logic [SESSIONS-1:0] grant);
    logic [2:0] session;
    session = 3'd0;
    for (int n = 0; n < SESSIONS; n++) begin
      if (grant[n]) begin
        session = session | 3'(n);
      end
    end
    return session;
  endfunction

  function automatic logic [SESSIONS-1:0] ended_of(input logic [7:0] user);
    logic [SESSIONS-1:0] ended;
    ended = '0;
    if (user[3]) begin
      ended[user[2:0]] = 1'b1;
    end
    if (user[7]) begin
      ended[user[6:4]] = 1'b1;
    end
    return ended;
  endfunction

  // Lowest and second lowest set bit, each bit from its own reduction
  function automatic logic [SESSIONS-1:0] first_of(input logic [SESSIONS-1:0] request);
    logic [SESSIONS-1:0] first;
    for (int n = 0; n < SESSIONS; n++) begin
      first[n] = request[n] && !(|(request & SESSIONS'((1 << n) - 1)));
    end
    return first;
  endfunction

  function automatic logic [SESSIONS-1:0] second_of(input logic [SESSIONS-1:0] request);
    logic [SESSIONS-1:0] second;
    logic                one_below;
    logic                two_below;
    for (int n = 0; n < SESSIONS; n++) begin
      one_below = 1'b0;
      two_below = 1'b0;
      for (int i = 0; i < n; i++) begin
        one_below = one_below || request[i];
        for (int j = i + 1; j < n; j++) begin
          two_below = two_below || (request[i] && request[j]);
        end
      end
      second[n] = request[n] && one_below && !two_below;
    end
    return second;
  endfunction

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0]               buffer_valid;
  logic [SESSIONS-1:0]               buffer_pop;
  logic [SESSIONS-1:0]               buffer_last;
  logic [SESSIONS-1:0][EXTENT_W-1:0] buffer_data;

  for (genvar n = 0; n < SESSIONS; n++) begin : g_link
    cbt_skid #(
      .WIDTH (LINK_W)
    ) u_receive (
      .clk       (clk),
      .rst_n     (hub_rst_n),
      .in_valid  (link_valid[n]),
      .in_ready  (link_ready[n]),
      .in_data   ({link_last[n], link_data[n]}),
      .out_valid (buffer_valid[n]),
      .out_ready (buffer_pop[n]),
      .out_data  ({buffer_last[n], buffer_data[n]})
    );
  end

  // --------------------------------------------------------------------------
  // Round-robin arbiter, two grants a beat
  // --------------------------------------------------------------------------

  // The grants are registered. They are computed one cycle ahead from the
  // buffers' state in the next cycle, so that the lane multiplexers are
  // driven from flip-flops. Every link carries one session, so two grants to
  // different links keep each session in order. The pointer mask holds the
  // links at or above the pointer.
  logic [SESSIONS-1:0] grant_first;
  logic [SESSIONS-1:0] grant_second;
  logic [SESSIONS-1:0] grant_last;
  logic [SESSIONS-1:0] pointer_mask;
  logic [SESSIONS-1:0] after_mask;
  logic [SESSIONS-1:0] mask_next;
  logic [SESSIONS-1:0] valid_next;
  logic [SESSIONS-1:0] upper;
  logic [SESSIONS-1:0] lower;
  logic [SESSIONS-1:0] first_next;
  logic [SESSIONS-1:0] second_next;
  logic                beat_valid;
  logic                beat_ready;
  logic                beat_take;

  assign beat_valid = |grant_first;
  assign beat_take  = beat_valid && beat_ready;
  assign buffer_pop = (grant_first | grant_second) & {SESSIONS{beat_ready}};

  // A full buffer stays valid, and in_ready low means full
  assign valid_next = (link_valid & link_ready) | ~link_ready | (buffer_valid & ~buffer_pop);

  // Links above the last grant of this cycle
  always_comb begin
    for (int n = 0; n < SESSIONS; n++) begin
      after_mask[n] = |(grant_last & SESSIONS'((1 << n) - 1));
    end
  end

  assign mask_next = beat_take ? after_mask : pointer_mask;
  assign upper     = valid_next & mask_next;
  assign lower     = valid_next & ~mask_next;

  // Order is the upper links, then the lower links
  always_comb begin
    if (|second_of(upper)) begin
      first_next  = first_of(upper);
      second_next = second_of(upper);
    end else if (|upper) begin
      first_next  = upper;
      second_next = first_of(lower);
    end else begin
      first_next  = first_of(lower);
      second_next = second_of(lower);
    end
  end

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      grant_first  <= '0;
      grant_second <= '0;
      grant_last   <= '0;
      pointer_mask <= '1;
    end else begin
      grant_first  <= first_next;
      grant_second <= second_next;
      grant_last   <= (|second_next) ? second_next : first_next;
      pointer_mask <= mask_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat packing
  // --------------------------------------------------------------------------

  logic [EXTENT_W-1:0] lane_0_data;
  logic [EXTENT_W-1:0] lane_1_data;
  logic                lane_0_last;
  logic                lane_1_last;
  logic [7:0]          beat_user;
  logic [1:0]          beat_keep;
  logic [SESSIONS-1:0] beat_ended;
  logic [BEAT_W-1:0]   beat;

  always_comb begin
    lane_0_data = '0;
    lane_1_data = '0;
    lane_0_last = 1'b0;
    lane_1_last = 1'b0;
    for (int n = 0; n < SESSIONS; n++) begin
      lane_0_data = lane_0_data | (grant_first[n] ? buffer_data[n] : '0);
      lane_1_data = lane_1_data | (grant_second[n] ? buffer_data[n] : '0);
      lane_0_last = lane_0_last | (grant_first[n] && buffer_last[n]);
      lane_1_last = lane_1_last | (grant_second[n] && buffer_last[n]);
    end
  end

  // End transfers become end markers; an empty lane 1 is all zero
  assign beat_keep  = {(|grant_second) && !lane_1_last, (|grant_first) && !lane_0_last};
  assign beat_user  = {lane_1_last, session_of(grant_second), lane_0_last, session_of(grant_first)};
  assign beat       = {beat_user, beat_keep, lane_1_data, lane_0_data};
  assign beat_ended = (grant_first | grant_second) & buffer_last;

  // --------------------------------------------------------------------------
  // Hub station
  // --------------------------------------------------------------------------

  logic                hub_valid;
  logic                hub_ready;
  logic [SESSIONS-1:0] hub_ended;
  logic [BEAT_W-1:0]   hub_beat;

  cbt_skid #(
    .WIDTH (HUB_W)
  ) u_hub_station (
    .clk       (clk),
    .rst_n     (hub_rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_ended, beat}),
    .out_valid (hub_valid),
    .out_ready (hub_ready),
    .out_data  ({hub_ended, hub_beat})
  );

  // --------------------------------------------------------------------------
  // Channel station, west strip station and report port
  // --------------------------------------------------------------------------

  // The stream runs from the hub's south end along the report channel. The
  // channel station halves that distance for the beat and for its ready.
  // The west strip station is the report port register. Its head register
  // drives rpt_*, so rpt_tready reaches one register bank only.
  logic                channel_ready;
  logic                channel_take;
  logic                channel_valid;
  logic                channel_give;
  logic [PORT_W-1:0]   channel_data;
  logic                accept;
  logic                hold_q;
  logic [SESSIONS-1:0] set_q;
  logic [SESSIONS-1:0] active_q;
  logic [SESSIONS-1:0] queued_ended;
  logic                queued_tlast;
  logic [SESSIONS-1:0] port_ended;
  logic                hub_tlast;
  logic [1:0]          port_keep;

  assign hub_ready    = channel_ready && !hold_q;
  assign channel_take = hub_valid && hub_ready;
  assign accept       = rpt_tvalid && rpt_tready;
  assign port_ended   = ended_of(rpt_tuser);

  // Beats already past the hub station are accepted first, so the drains
  // they end no longer count
  assign hub_tlast = (|hub_ended) && ((active_q & ~queued_ended & ~hub_ended) == '0);

  cbt_skid #(
    .WIDTH (PORT_W)
  ) u_channel_station (
    .clk       (clk),
    .rst_n     (hub_rst_n),
    .in_valid  (hub_valid && !hold_q),
    .in_ready  (channel_ready),
    .in_data   ({hub_tlast, hub_beat}),
    .out_valid (channel_valid),
    .out_ready (channel_give),
    .out_data  (channel_data)
  );

  cbt_skid #(
    .WIDTH  (PORT_W),
    .FLAG_W (1)
  ) u_west_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (channel_valid),
    .in_ready  (channel_give),
    .in_data   (channel_data),
    .out_valid (rpt_tvalid),
    .out_ready (rpt_tready),
    .out_data  ({rpt_tlast, rpt_tuser, port_keep, rpt_tdata})
  );

  assign rpt_tkeep = {{8{port_keep[1]}}, {8{port_keep[0]}}};

  // --------------------------------------------------------------------------
  // Drain bookkeeping
  // --------------------------------------------------------------------------

  // Acceptances at the port are registered in the west strip before the
  // bookkeeping in the hub uses them. An accepted end therefore stays in
  // active_q and queued_ended for one more edge, in both at once, so
  // hub_tlast is unchanged.
  logic                accept_tlast_q;
  logic [SESSIONS-1:0] accept_ended_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_tlast_q <= 1'b0;
      accept_ended_q <= '0;
    end else begin
      accept_tlast_q <= accept && rpt_tlast;
      accept_ended_q <= accept ? port_ended : '0;
    end
  end

  // The two stations past the hub hold at most one beat with rpt_tlast,
  // since any later beat needs a drain that began after it
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      set_q        <= '0;
      hold_q       <= 1'b0;
      active_q     <= '0;
      queued_ended <= '0;
      queued_tlast <= 1'b0;
    end else begin
      set_q        <= drain_set;
      hold_q       <= report_hold;
      active_q     <= (active_q & ~accept_ended_q) | set_q;
      queued_ended <= (queued_ended & ~accept_ended_q) | (channel_take ? hub_ended : '0);
      queued_tlast <= (queued_tlast && !accept_tlast_q) || (channel_take && hub_tlast);
    end
  end

  assign drain_active = active_q;
  assign tlast_held   = queued_tlast;

endmodule
