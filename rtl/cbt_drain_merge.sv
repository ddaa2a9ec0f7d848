// ----------------------------------------------------------------------------
// cbt_drain_merge.sv - drain links onto the two-lane report port
// ----------------------------------------------------------------------------

module cbt_drain_merge
  import cbt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hub_rst_n,
  input  logic                              report_rst_n,
  input  logic                              port_rst_n,

  // Drain links, one per session
  input  logic [SESSIONS-1:0]               link_valid,
  output logic [SESSIONS-1:0]               link_ready,
  input  logic [SESSIONS-1:0]               link_last,
  input  logic [SESSIONS-1:0][EXTENT_W-1:0] link_data,

  // Drain bookkeeping
  input  logic [SESSIONS-1:0]               drain_set,
  output logic [SESSIONS-1:0]               drain_active,

  // Report port
  output logic                              rpt_tvalid,
  input  logic                              rpt_tready,
  output logic [127:0]                      rpt_tdata,
  output logic [15:0]                       rpt_tkeep,
  output logic [7:0]                        rpt_tuser,
  output logic                              rpt_tlast
);

  localparam int LINK_W = EXTENT_W + 1;

  // Beat: user 8, keep 2 (one a lane), data 128
  localparam int BEAT_W = 8 + 2 + 2 * EXTENT_W;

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

  // --------------------------------------------------------------------------
  // Hub station
  // --------------------------------------------------------------------------

  logic              hub_valid;
  logic              hub_ready;
  logic [BEAT_W-1:0] hub_beat;

  cbt_skid #(
    .WIDTH (BEAT_W)
  ) u_hub_station (
    .clk       (clk),
    .rst_n     (report_rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat),
    .out_valid (hub_valid),
    .out_ready (hub_ready),
    .out_data  (hub_beat)
  );

  // --------------------------------------------------------------------------
  // Channel station, west strip station and report port
  // --------------------------------------------------------------------------

  // The stream runs from the hub's south end along the report channel. The
  // channel station halves that distance for the beat and for its ready.
  // The west strip station is the report port register, and rpt_tlast is
  // registered beside it.
  logic              channel_valid;
  logic              channel_give;
  logic [BEAT_W-1:0] channel_beat;
  logic              port_valid;
  logic [1:0]        port_keep;

  cbt_skid #(
    .WIDTH (BEAT_W)
  ) u_channel_station (
    .clk       (clk),
    .rst_n     (report_rst_n),
    .in_valid  (hub_valid),
    .in_ready  (hub_ready),
    .in_data   (hub_beat),
    .out_valid (channel_valid),
    .out_ready (channel_give),
    .out_data  (channel_beat)
  );

  cbt_skid #(
    .WIDTH (BEAT_W)
  ) u_west_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (channel_valid),
    .in_ready  (channel_give),
    .in_data   (channel_beat),
    .out_valid (port_valid),
    .out_ready (rpt_tready),
    .out_data  ({rpt_tuser, port_keep, rpt_tdata})
  );

  // The port registers reset two edges after rst_n falls. Gating with the
  // synchronizer output stops a beat from being taken at those edges.
  assign rpt_tvalid = port_valid && port_rst_n;
  assign rpt_tkeep  = {{8{port_keep[1]}}, {8{port_keep[0]}}};

  // --------------------------------------------------------------------------
  // Drain bookkeeping
  // --------------------------------------------------------------------------

  // Acceptances at the port are registered in the west strip before the
  // bookkeeping uses them, so that rpt_tready reaches the port registers
  // and this bank only
  logic                accept;
  logic [SESSIONS-1:0] port_ended;
  logic [SESSIONS-1:0] accept_ended_q;
  logic [SESSIONS-1:0] set_q;
  logic [SESSIONS-1:0] active_q;

  assign accept     = rpt_tvalid && rpt_tready;
  assign port_ended = ended_of(rpt_tuser);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ended_q <= '0;
    end else begin
      accept_ended_q <= accept ? port_ended : '0;
    end
  end

  // This bank lies along the report channel, between accept_ended_q and the
  // channel station, so it resets from report_rst_n. Synthesis merges set_q
  // with set_channel_q, and the two must keep the same reset.
  always_ff @(posedge clk) begin
    if (!report_rst_n) begin
      set_q    <= '0;
      active_q <= '0;
    end else begin
      set_q    <= drain_set;
      active_q <= (active_q & ~accept_ended_q) | set_q;
    end
  end

  assign drain_active = active_q;

  // --------------------------------------------------------------------------
  // rpt_tlast
  // --------------------------------------------------------------------------

  // rpt_tlast is decided as a beat becomes the head of the port register,
  // against the drains active at that edge, and is then held with the beat.
  // A drain counts from three edges after its DRAIN write commits, long
  // before its end marker can reach the port. An accepted end stays in
  // active_west for one more edge, beside its copy in accept_ended_q.
  logic [SESSIONS-1:0] set_channel_q;
  logic [SESSIONS-1:0] set_west_q;
  logic [SESSIONS-1:0] active_west;

  always_ff @(posedge clk) begin
    if (!report_rst_n) begin
      set_channel_q <= '0;
    end else begin
      set_channel_q <= drain_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_west_q  <= '0;
      active_west <= '0;
    end else begin
      set_west_q  <= set_channel_q;
      active_west <= (active_west & ~accept_ended_q) | set_west_q;
    end
  end

  // West station occupancy: empty, one beat, or full with a tail beat
  logic                port_give;
  logic                port_full;
  logic [SESSIONS-1:0] channel_ended;
  logic [SESSIONS-1:0] tail_ended;

  assign port_give     = port_valid && rpt_tready;
  assign port_full     = !channel_give;
  assign channel_ended = ended_of(channel_beat[BEAT_W-1 -: 8]);

  always_ff @(posedge clk) begin
    if (channel_valid && port_valid && !port_full && !port_give) begin
      tail_ended <= channel_ended;
    end
  end

  // Candidates for the next head, each from registers, so that rpt_tready
  // only selects among them
  logic [SESSIONS-1:0] active_kept;
  logic [SESSIONS-1:0] active_left;
  logic                tail_last;
  logic                channel_last_after;
  logic                channel_last_empty;

  assign active_kept        = (active_west & ~accept_ended_q) | set_west_q;
  assign active_left        = active_kept & ~port_ended;
  assign tail_last          = (|tail_ended) && !(|(active_left & ~tail_ended));
  assign channel_last_after = (|channel_ended) && !(|(active_left & ~channel_ended));
  assign channel_last_empty = (|channel_ended) && !(|(active_kept & ~channel_ended));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_tlast <= 1'b0;
    end else if (port_give) begin
      rpt_tlast <= port_full ? tail_last : (channel_valid && channel_last_after);
    end else if (!port_valid && channel_valid) begin
      rpt_tlast <= channel_last_empty;
    end
  end

endmodule
