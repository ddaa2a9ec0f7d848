// ----------------------------------------------------------------------------
// cbt_ref_model.sv - reference model and scoreboard of the testbench
// ----------------------------------------------------------------------------

package cbt_ref_model;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int       SESSIONS   = 8;
  localparam longint   LAST_UNIT  = 64'h0000_000F_FFFF_FFFE;
  localparam longint   START_ALL  = 64'h0000_000F_FFFF_FFFF;
  localparam longint   REGION     = 64'h0000_0000_0008_0000;
  localparam longint   BLOCK      = 256;
  localparam bit [1:0] TRACKED    = 2'd0;
  localparam bit [1:0] DIRTY      = 2'd1;
  localparam bit [1:0] UNTRACKED  = 2'd2;

  // Mark knowledge
  localparam int MARK_CLEAR = 0;
  localparam int MARK_SET   = 1;
  localparam int MARK_MAYBE = 2;

  // Whole-namespace extent expectation
  localparam int WN_FORBIDDEN = 0;
  localparam int WN_OPTIONAL  = 1;
  localparam int WN_REQUIRED  = 2;

  // PSLVERR expectation
  localparam int ERR_NO     = 0;
  localparam int ERR_YES    = 1;
  localparam int ERR_EITHER = 2;

  // Margin for status bits that cross into pclk
  localparam real SYNC_NS = 40.0;

  // State of a drain's DRAIN write
  localparam int WRITE_WAITING = 0;
  localparam int WRITE_OPEN    = 1;
  localparam int WRITE_DONE    = 2;
  localparam int WRITE_REFUSED = 3;
  localparam int WRITE_CUT     = 4;

  // ==========================================================================
  // Generation order
  // ==========================================================================

  function automatic bit gen_le(bit [7:0] a, bit [7:0] b);
    bit [7:0] diff;
    diff = b - a;
    return diff < 8'd128;
  endfunction

  function automatic bit [7:0] gen_max(bit [7:0] a, bit [7:0] b);
    return gen_le(a, b) ? b : a;
  endfunction

  function automatic bit [7:0] gen_min(bit [7:0] a, bit [7:0] b);
    return gen_le(a, b) ? a : b;
  endfunction

  function automatic int err_combine(int a, int b);
    if (a == ERR_YES || b == ERR_YES) return ERR_YES;
    if (a == ERR_EITHER || b == ERR_EITHER) return ERR_EITHER;
    return ERR_NO;
  endfunction

  // ==========================================================================
  // Sorted set of unit ranges
  // ==========================================================================

  class interval_set;
    longint lo[$];
    longint hi[$];

    // Last range that starts at or below x, or -1
    function int find(longint x);
      int a;
      int b;
      int m;
      int r;
      a = 0;
      b = lo.size() - 1;
      r = -1;
      while (a <= b) begin
        m = (a + b) / 2;
        if (lo[m] <= x) begin
          r = m;
          a = m + 1;
        end else begin
          b = m - 1;
        end
      end
      return r;
    endfunction

    function void add(longint a, longint b);
      int i;
      int j;
      i = find(a);
      if (i >= 0 && hi[i] + 1 >= a) begin
        a = lo[i];
      end else begin
        i = i + 1;
      end
      j = i;
      while (j < lo.size() && lo[j] <= b + 1) begin
        if (hi[j] > b) b = hi[j];
        j++;
      end
      for (int k = j - 1; k >= i; k--) begin
        lo.delete(k);
        hi.delete(k);
      end
      lo.insert(i, a);
      hi.insert(i, b);
    endfunction

    function bit covers(longint a, longint b);
      int i;
      i = find(a);
      return i >= 0 && hi[i] >= b;
    endfunction

    function bit overlaps(longint a, longint b);
      int i;
      i = find(b);
      return i >= 0 && hi[i] >= a;
    endfunction

    function void clear();
      lo.delete();
      hi.delete();
    endfunction
  endclass

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    bit [7:0] glo;
    bit [7:0] ghi;
    real      acked;
    bit       optional;
  } write_t;

  typedef struct {
    bit [15:0]  tag;
    bit [127:0] data;
    longint     accept_cycle;
    real        accept_time;
    int         session;
    bit         loose;
    bit         beyond;
    longint     first_unit;
    longint     last_unit;
    bit         rated;
    int         epoch;
    bit         reported;
  } command_t;

  typedef struct {
    real      begin_time;
    real      end_time;
    bit       open;
    bit       failed;
    bit [7:0] value;
  } gen_write_t;

  class drain_rec;
    int       session;
    bit [7:0] limit;
    real      t_prepare;
    real      t_begin;
    real      t_end;
    bit       confirmed;
    int       write;
    bit       failed;
    int       wn_expect;
    bit       wn_seen;
    bit       first_seen;
    bit       any_seen;
    bit       dirty_seen;
    bit       mark_may_clear;
    bit       have_prev;
    longint   prev_end;
    int       extents;
    longint   units;
    bit       coarse_seen;
    int       level_before;
    bit       lenient;
    bit       aborted;
    bit       reset_hit;
    bit       cut;
    interval_set written_before;
    bit       ended;
    real      ended_time;
    longint   ended_cycle;
    longint   first_cycle;
    longint   complete_cycle;
    bit [63:0] sent[$];
    longint   sent_cycle[$];
  endclass

  class session_state;
    bit [31:0]  nsid;
    bit         lba4k;
    bit         enable;
    bit         settled;
    bit [7:0]   gen;
    bit [7:0]   gen_base;
    gen_write_t gen_log[$];
    int         mark;
    bit [7:0]   mark_lo;
    bit [7:0]   mark_hi;
    write_t     pend[longint][$];
    interval_set written;
    drain_rec   drain;
    real        last_end_time;
    bit [7:0]   drain_tag;
    bit         drain_tag_known;
    int         tracked;
    int         dirty;
    int         untracked;

    function new();
      written = new();
      settled = 1;
      drain_tag_known = 1;
      last_end_time = -1.0e9;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class cbt_model;
    session_state ss[SESSIONS];
    command_t     expq[$];
    int           errors;
    int           max_print;
    real          now;
    longint       last_ack_cycle;
    int           lat_matched;
    int           lat_max;
    int           epoch;
    real          loose_until;
    bit           verbose;
    int           skipped_checks;
    int           full_checks;
    int           run_checks;
    int           beats;
    int           two_lane_beats;
    int           mixed_beats;
    int           tlast_beats;
    longint       tlast_cycle;
    int           end_pairs;
    longint       acks;

    function new();
      foreach (ss[i]) ss[i] = new();
      max_print = 30;
      last_ack_cycle = -100;
      lat_matched = -1;
      lat_max = -1;
      loose_until = -1.0;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= max_print) $display("BENCH FAIL at %0.3f ns: %s", now, msg);
    endfunction

    // ------------------------------------------------------------------------
    // Unit conversion (Interface 5.1)
    // ------------------------------------------------------------------------

    function void convert(bit [127:0] data, bit lba4k, output longint first, output longint last,
                          output bit beyond);
      bit [64:0] sum;
      bit [63:0] slba;
      slba = data[95:32];
      sum = {1'b0, slba} + {49'd0, data[111:96]};
      beyond = sum[64];
      if (lba4k) begin
        first = longint'(slba);
        last = longint'(sum[63:0]);
        if (slba > 64'(LAST_UNIT) || sum[63:0] > 64'(LAST_UNIT)) beyond = 1;
      end else begin
        first = longint'(slba >> 3);
        last = longint'(sum[63:0] >> 3);
        if ((sum[63:0] >> 3) > 64'(LAST_UNIT)) beyond = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Generation of a write (Interface 7)
    // ------------------------------------------------------------------------

    function void gen_write_open(int s, bit [7:0] value, real t);
      gen_write_t w;
      w.begin_time = t;
      w.end_time = 0.0;
      w.open = 1;
      w.failed = 0;
      w.value = value;
      ss[s].gen_log.push_back(w);
    endfunction

    function void gen_write_close(int s, bit failed, real t_begin, real t_end);
      for (int i = ss[s].gen_log.size() - 1; i >= 0; i--) begin
        if (ss[s].gen_log[i].open) begin
          ss[s].gen_log[i].open = 0;
          ss[s].gen_log[i].failed = failed;
          ss[s].gen_log[i].begin_time = t_begin;
          ss[s].gen_log[i].end_time = t_end;
          if (!failed) ss[s].gen = ss[s].gen_log[i].value;
          break;
        end
      end
      // Old entries no longer affect any command in flight
      while (ss[s].gen_log.size() > 0 && !ss[s].gen_log[0].open &&
             ss[s].gen_log[0].end_time < t_end - 200.0) begin
        if (!ss[s].gen_log[0].failed) ss[s].gen_base = ss[s].gen_log[0].value;
        void'(ss[s].gen_log.pop_front());
      end
    endfunction

    function bit gen_settled(int s);
      foreach (ss[s].gen_log[i]) if (ss[s].gen_log[i].open) return 0;
      return 1;
    endfunction

    function void gen_range(int s, real accepted, real acked, output bit [7:0] lo, output bit [7:0] hi);
      bit [7:0] g;
      g = ss[s].gen_base;
      foreach (ss[s].gen_log[i]) begin
        if (!ss[s].gen_log[i].open && !ss[s].gen_log[i].failed && ss[s].gen_log[i].end_time < accepted)
          g = ss[s].gen_log[i].value;
      end
      lo = g;
      hi = g;
      foreach (ss[s].gen_log[i]) begin
        if (ss[s].gen_log[i].failed) continue;
        if (ss[s].gen_log[i].begin_time > acked) continue;
        if (!ss[s].gen_log[i].open && ss[s].gen_log[i].end_time < accepted) continue;
        lo = gen_min(lo, ss[s].gen_log[i].value);
        hi = gen_max(hi, ss[s].gen_log[i].value);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Session setup
    // ------------------------------------------------------------------------

    function void unsettle(int s);
      ss[s].settled = 0;
    endfunction

    function void settle(int s);
      ss[s].settled = 1;
    endfunction

    function void set_nsid(int s, bit [31:0] value);
      ss[s].nsid = value;
    endfunction

    function void set_lba4k(int s, bit value);
      ss[s].lba4k = value;
    endfunction

    // Enable write completed (Interface 6.6)
    function void set_enable(int s, bit value);
      if (ss[s].enable && !value) clear_session(s);
      ss[s].enable = value;
    endfunction

    // A disable takes effect at some point of its CTRL write, so a drain in
    // progress may be cut from the write's beginning on (Interface 6.6)
    function void disable_began(int s);
      if (!ss[s].enable || ss[s].drain == null) return;
      ss[s].drain.lenient = 1;
      ss[s].drain.cut = 1;
    endfunction

    function void clear_session(int s);
      ss[s].pend.delete();
      ss[s].mark = MARK_CLEAR;
      if (ss[s].drain != null) begin
        ss[s].drain.lenient = 1;
        ss[s].drain.cut = 1;
        ss[s].drain.written_before = ss[s].written;
        ss[s].written = new();
      end else begin
        ss[s].written.clear();
      end
    endfunction

    // Session that takes a namespace ID, -1 for none, -2 when undetermined
    function int owner(bit [31:0] nsid);
      for (int i = 0; i < SESSIONS; i++) begin
        if (ss[i].nsid != nsid) continue;
        if (!ss[i].settled) return -2;
        if (ss[i].enable) return i;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Command port
    // ------------------------------------------------------------------------

    function void on_accept(bit [127:0] data, longint cycle, real t, bit rated);
      command_t c;
      int o;
      c.tag = data[127:112];
      c.data = data;
      c.accept_cycle = cycle;
      c.accept_time = t;
      c.loose = (t <= loose_until);
      c.rated = rated;
      c.epoch = epoch;
      c.beyond = 0;
      c.first_unit = 0;
      c.last_unit = 0;
      c.reported = 0;
      o = owner(data[31:0]);
      c.session = (o >= 0) ? o : -1;
      if (o == -2) c.loose = 1;
      if (c.session >= 0) begin
        convert(data, ss[c.session].lba4k, c.first_unit, c.last_unit, c.beyond);
        if (!c.beyond) ss[c.session].written.add(c.first_unit, c.last_unit);
      end
      expq.push_back(c);
    endfunction

    function bit [3:0] allowed_status(command_t c, bit [7:0] glo, bit [7:0] ghi);
      session_state st;
      bit clearing_mark;
      st = ss[c.session];
      if (c.beyond) return 4'b0010;
      clearing_mark = st.drain != null && !st.drain.first_seen && st.drain.mark_may_clear;
      if (st.mark == MARK_SET && !clearing_mark && gen_le(ghi, st.mark_lo)) return 4'b0010;
      if (st.mark != MARK_CLEAR && gen_le(glo, st.mark_hi)) return 4'b0011;
      if (c.rated) return 4'b0001;
      return 4'b0011;
    endfunction

    function void raise_mark(int s, bit [7:0] glo, bit [7:0] ghi);
      if (ss[s].mark == MARK_SET) begin
        ss[s].mark_lo = gen_max(ss[s].mark_lo, glo);
        ss[s].mark_hi = gen_max(ss[s].mark_hi, ghi);
      end else if (ss[s].mark == MARK_MAYBE) begin
        ss[s].mark_lo = glo;
        ss[s].mark_hi = gen_max(ss[s].mark_hi, ghi);
      end else begin
        ss[s].mark_lo = glo;
        ss[s].mark_hi = ghi;
      end
      ss[s].mark = MARK_SET;
      if (ss[s].drain != null) ss[s].drain.dirty_seen = 1;
    endfunction

    function void add_pending(int s, longint first, longint last, bit [7:0] glo, bit [7:0] ghi, real t,
                              bit optional);
      write_t w;
      int n;
      w.glo = glo;
      w.ghi = ghi;
      w.acked = t;
      w.optional = optional;
      for (longint u = first; u <= last; u++) begin
        n = ss[s].pend[u].size();
        if (n > 0 && ss[s].pend[u][n-1].glo == glo && ss[s].pend[u][n-1].ghi == ghi &&
            !ss[s].pend[u][n-1].optional) continue;
        ss[s].pend[u].push_back(w);
      end
      ss[s].written.add(first, last);
    endfunction

    // Acknowledge port (Interface 3.3, 5.2)
    function void on_ack(bit [15:0] tag, bit [1:0] status, longint cycle, real t);
      command_t c;
      int lat;
      longint due;
      bit [7:0] glo;
      bit [7:0] ghi;
      bit [3:0] allowed;
      acks++;
      if (expq.size() == 0) begin
        fail($sformatf("acknowledge tag %04h with no command outstanding (Interface 3.3)", tag));
        return;
      end
      c = expq.pop_front();
      if (tag != c.tag) fail($sformatf("acknowledge tag %04h, expected %04h in command order (Interface 3.3)", tag, c.tag));
      if (c.epoch != epoch) c.loose = 1;
      lat = int'(cycle - c.accept_cycle);
      if (lat > 11) fail($sformatf("acknowledge of tag %04h after %0d edges, limit 11 (Interface 5.2)", tag, lat));
      if (status == 2'd3) fail($sformatf("reserved status 3 for tag %04h (Interface 3.3)", tag));
      if (!c.loose && c.session >= 0) begin
        if (lat_matched < 0) lat_matched = lat;
        else if (lat != lat_matched)
          fail($sformatf("matched tag %04h (session %0d) acknowledged after %0d edges, others after %0d (Interface 5.2)",
                         tag, c.session, lat, lat_matched));
        if (lat > lat_max) lat_max = lat;
      end else if (!c.loose) begin
        due = c.accept_cycle + 3;
        if (last_ack_cycle + 1 > due) due = last_ack_cycle + 1;
        if (cycle != due)
          fail($sformatf("unmatched tag %04h acknowledged at edge %0d, expected edge %0d (accepted %0d) (Interface 5.2)",
                         tag, cycle, due, c.accept_cycle));
      end
      last_ack_cycle = cycle;
      if (c.loose) return;
      if (c.session < 0) begin
        if (status != UNTRACKED)
          fail($sformatf("tag %04h nsid %08h matches no session, status %0d, expected UNTRACKED (Interface 5.1)",
                         tag, c.data[31:0], status));
        return;
      end
      gen_range(c.session, c.accept_time, t, glo, ghi);
      allowed = allowed_status(c, glo, ghi);
      if (!allowed[status])
        fail($sformatf("tag %04h session %0d units [%0d,%0d] gen %0d..%0d: status %0d, allowed mask %b (mark %0d gen %0d..%0d) (Interface 5.2, 6.4)",
                       tag, c.session, c.first_unit, c.last_unit, glo, ghi, status, allowed,
                       ss[c.session].mark, ss[c.session].mark_lo, ss[c.session].mark_hi));
      case (status)
        TRACKED: begin
          if (verbose) $display("%0.1f session %0d tag %04h units [%0d,%0d] TRACKED gen %0d", now, c.session, tag, c.first_unit, c.last_unit, ghi);
          ss[c.session].tracked++;

          add_pending(c.session, c.first_unit, c.last_unit, glo, ghi, t, c.reported);
        end
        DIRTY: begin
          ss[c.session].dirty++;
          if (!c.beyond) ss[c.session].written.add(c.first_unit, c.last_unit);
          raise_mark(c.session, glo, ghi);
        end
        default: ss[c.session].untracked++;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Drains (Interface 6.5)
    // ------------------------------------------------------------------------

    function drain_rec drain_prepare(int s, bit [7:0] limit, int level_before, real t);
      drain_rec r;
      if (ss[s].drain != null) return null;
      r = new();
      r.session = s;
      r.limit = limit;
      r.t_prepare = t;
      r.t_begin = t;
      r.level_before = level_before;
      r.wn_expect = (ss[s].mark == MARK_SET) ? WN_REQUIRED :
                    (ss[s].mark == MARK_MAYBE) ? WN_OPTIONAL : WN_FORBIDDEN;
      r.mark_may_clear = (ss[s].mark != MARK_CLEAR) && gen_le(ss[s].mark_lo, limit);
      ss[s].drain = r;
      return r;
    endfunction

    // Expected PSLVERR of a DRAIN write from the session rules (Interface 4.3)
    function int drain_err_rule(int s, real t_begin);
      if (!ss[s].settled) return ERR_EITHER;
      if (!ss[s].enable) return ERR_YES;
      if (ss[s].last_end_time > t_begin - SYNC_NS) return ERR_EITHER;
      return ERR_NO;
    endfunction

    function void drain_complete(int s, drain_rec r, bit err, int clk_rule, real t_begin, real t_end);
      int rule;
      if (r == null) begin
        if (!err && clk_rule != ERR_EITHER)
          fail($sformatf("DRAIN write to session %0d while its drain was active completed without PSLVERR (Interface 4.3)", s));
        return;
      end
      rule = err_combine(clk_rule, drain_err_rule(s, t_begin));
      if (r.aborted || r.reset_hit) rule = err_combine(rule, ERR_EITHER);

      if (rule == ERR_YES && !err)
        fail($sformatf("DRAIN write to session %0d completed without PSLVERR (Interface 4.3)", s));
      if (rule == ERR_NO && err)
        fail($sformatf("DRAIN write to session %0d failed with PSLVERR (Interface 4.3)", s));
      if (err) begin
        r.failed = 1;
        if (r.any_seen) fail($sformatf("session %0d sent report transfers for a DRAIN write that failed (Interface 4.3)", s));
        if (ss[s].drain == r) ss[s].drain = null;
        return;
      end
      r.confirmed = 1;
      r.t_begin = t_begin;
      r.t_end = t_end;
      ss[s].drain_tag = r.limit;
      ss[s].drain_tag_known = !(r.aborted || r.reset_hit);
    endfunction

    // DRAIN write of a prepared drain
    function void drain_write_began(int s, real t);
      drain_rec r;
      r = ss[s].drain;
      if (r == null || r.write != WRITE_WAITING) return;
      r.write = WRITE_OPEN;
      r.t_begin = t;
    endfunction

    function void drain_write_ended(int s, bit err, bit cut, real t);
      drain_rec r;
      r = ss[s].drain;
      if (r == null || r.write != WRITE_OPEN) return;
      r.write = cut ? WRITE_CUT : err ? WRITE_REFUSED : WRITE_DONE;
      r.t_end = t;
    endfunction

    // Drains that count at a clk edge (Interface 3.4). A drain is active from
    // the completion of its DRAIN write until its end marker is accepted, and
    // may count while the write is in progress. A write cut short by presetn,
    // or one that rst_n met, may have started a drain or not.
    function void drains_at(real edge_time, output bit [SESSIONS-1:0] active, output bit [SESSIONS-1:0] maybe);
      active = '0;
      maybe = '0;
      foreach (ss[i]) begin
        drain_rec r;
        r = ss[i].drain;
        if (r == null || r.aborted || r.write == WRITE_WAITING || r.t_begin > edge_time) continue;
        case (r.write)
          WRITE_OPEN, WRITE_CUT: maybe[i] = 1;
          WRITE_REFUSED: maybe[i] = (r.t_end > edge_time);
          default: begin
            if (r.t_end > edge_time || r.reset_hit) maybe[i] = 1;
            else active[i] = 1;
          end
        endcase
      end
    endfunction

    // Whole-namespace extent
    function void take_whole(drain_rec r, bit [63:0] ext);
      int s;
      bit [7:0] g;
      s = r.session;
      g = ext[62:55];
      if (ext[54:36] != 19'h7FFFF || !ext[63])
        fail($sformatf("session %0d: start all ones without the whole-namespace format: %016h (Interface 3.4)", s, ext));
      if (r.wn_seen) fail($sformatf("session %0d: second whole-namespace extent in one drain (Interface 6.5)", s));
      if (r.first_seen) fail($sformatf("session %0d: whole-namespace extent after other transfers (Interface 6.5)", s));
      r.wn_seen = 1;
      if (r.lenient) return;
      if (r.wn_expect == WN_FORBIDDEN && !r.dirty_seen)
        fail($sformatf("session %0d: whole-namespace extent gen %0d without a wholly-dirty mark (Interface 6.4, 6.5)", s, g));
      else if (ss[s].mark == MARK_CLEAR)
        fail($sformatf("session %0d: whole-namespace extent gen %0d, mark clear in the model (Interface 6.5)", s, g));
      else if (!(gen_le(ss[s].mark_lo, g) && gen_le(g, ss[s].mark_hi)))
        fail($sformatf("session %0d: whole-namespace extent gen %0d, mark gen expected %0d..%0d (Interface 6.4)",
                       s, g, ss[s].mark_lo, ss[s].mark_hi));
      // Writes acknowledged before the request are covered
      begin
        longint u;
        longint gone[$];
        if (ss[s].pend.first(u)) begin
          do begin
            for (int i = ss[s].pend[u].size() - 1; i >= 0; i--) begin
              if (gen_le(ss[s].pend[u][i].ghi, g) && ss[s].pend[u][i].acked < r.t_prepare)
                ss[s].pend[u].delete(i);
            end
            if (ss[s].pend[u].size() == 0) gone.push_back(u);
          end while (ss[s].pend.next(u));
        end
        foreach (gone[i]) ss[s].pend.delete(gone[i]);
      end
      if (gen_le(g, r.limit)) begin
        ss[s].mark = r.dirty_seen ? MARK_MAYBE : MARK_CLEAR;
      end else begin
        ss[s].mark = MARK_SET;
        ss[s].mark_lo = g;
        ss[s].mark_hi = g;
      end
    endfunction

    // First transfer that is not the whole-namespace extent
    function void first_transfer(drain_rec r);
      int s;
      s = r.session;
      if (r.first_seen) return;
      r.first_seen = 1;
      if (r.lenient || r.wn_seen) return;
      if (r.wn_expect == WN_REQUIRED)
        fail($sformatf("session %0d: drain up to %0d did not start with the whole-namespace extent, mark gen %0d..%0d (Interface 6.5)",
                       s, r.limit, ss[s].mark_lo, ss[s].mark_hi));
      else if (ss[s].mark == MARK_MAYBE && !r.dirty_seen)
        ss[s].mark = MARK_CLEAR;
    endfunction

    function void take_extent(drain_rec r, bit [63:0] ext);
      int s;
      longint a;
      longint b;
      bit [7:0] g;
      bit coarse;
      s = r.session;
      a = longint'(ext[35:0]);
      b = a + longint'(ext[54:36]);
      g = ext[62:55];
      coarse = ext[63];
      first_transfer(r);
      if (verbose) $display("%0.1f session %0d extent [%0d,%0d] gen %0d coarse %0d (drain up to %0d)", now, s, a, b, g, coarse, r.limit);
      r.extents++;
      r.units += b - a + 1;
      r.sent.push_back(ext);
      if (coarse) r.coarse_seen = 1;
      if (b > LAST_UNIT)
        fail($sformatf("session %0d: extent [%0d,%0d] beyond the tracked space (Interface 5.1)", s, a, b));
      if ((a / REGION) != (b / REGION))
        fail($sformatf("session %0d: extent [%0d,%0d] crosses a multiple of 2**19 (Interface 6.1)", s, a, b));
      if (!gen_le(g, r.limit))
        fail($sformatf("session %0d: extent [%0d,%0d] gen %0d sent by a drain up to %0d (Interface 6.5)", s, a, b, g, r.limit));
      if (r.have_prev && a <= r.prev_end)
        fail($sformatf("session %0d: extent [%0d,%0d] not above the previous one ending at %0d (Interface 6.5)",
                       s, a, b, r.prev_end));
      r.have_prev = 1;
      r.prev_end = b;

      // The buffered extents of a drain cut by a disable are still sent
      if (r.cut && !coarse) begin
        interval_set earlier;
        earlier = (r.written_before != null) ? r.written_before : ss[s].written;
        if (!earlier.covers(a, b))
          fail($sformatf("session %0d: extent [%0d,%0d] gen %0d of a drain cut by a disable covers units never written (Interface 6.5, 6.6)",
                         s, a, b, g));
      end
      if (r.lenient) return;

      // Precision
      if (!coarse) begin
        if (!ss[s].written.covers(a, b))
          fail($sformatf("session %0d: extent [%0d,%0d] gen %0d without coarse flag covers units never written (Interface 6.5)",
                         s, a, b, g));
      end else begin
        // A rounded write may be cut at a fence, so its written units can
        // lie in the neighbouring leaf; the granule block as a whole is checked.
        for (longint blk = a - (a % BLOCK); blk <= b; blk += BLOCK) begin
          if (!ss[s].written.overlaps(blk, blk + BLOCK - 1)) begin
            fail($sformatf("session %0d: coarse extent [%0d,%0d] holds the granule at %0d with no write in it (Interface 6.2)",
                           s, a, b, blk));
            break;
          end
        end
      end


      // Commands not yet acknowledged whose units the extent holds
      foreach (expq[i]) begin
        if (expq[i].session == s && !expq[i].beyond && expq[i].first_unit <= b && expq[i].last_unit >= a)
          expq[i].reported = 1;
      end

      // Written units that the extent reports
      begin
        longint u;
        longint keys[$];
        if (b - a + 1 <= 4 * ss[s].pend.size() + 64) begin
          for (longint v = a; v <= b; v++) if (ss[s].pend.exists(v)) keys.push_back(v);
        end else if (ss[s].pend.first(u)) begin
          do if (u >= a && u <= b) keys.push_back(u); while (ss[s].pend.next(u));
        end
        foreach (keys[k]) begin
          u = keys[k];
          for (int i = ss[s].pend[u].size() - 1; i >= 0; i--) begin
            write_t w;
            w = ss[s].pend[u][i];
            if (!gen_le(w.glo, g)) begin
              if (w.acked < r.t_prepare)
                fail($sformatf("session %0d: extent [%0d,%0d] gen %0d holds unit %0d written at gen %0d before the request (Interface 6.1)",
                               s, a, b, g, u, w.glo));
            end else if (w.acked < r.t_prepare) begin
              ss[s].pend[u].delete(i);
            end else begin
              ss[s].pend[u][i].optional = 1;
            end
          end
          if (ss[s].pend[u].size() == 0) ss[s].pend.delete(u);
        end
      end
    endfunction

    function void take_end(drain_rec r, longint cycle);
      int s;
      s = r.session;
      first_transfer(r);
      r.ended = 1;
      r.ended_time = now;
      r.ended_cycle = cycle;
      ss[s].last_end_time = now;
      if (ss[s].drain == r) ss[s].drain = null;
    endfunction

    // Completeness once the drain has ended (Interface 6.5)
    function void drain_check(drain_rec r, int level_after);
      int s;
      bit any_newer;
      bit level0;
      longint u;
      longint run_end;
      longint run_first;
      bit run_req;
      bit run_newer;
      bit [7:0] req_gen;
      bit started;
      int reported;
      s = r.session;
      if (r == null || r.failed || r.aborted || r.lenient || !r.ended) return;
      any_newer = 0;
      if (ss[s].pend.first(u)) begin
        do begin
          foreach (ss[s].pend[u][i]) if (!gen_le(ss[s].pend[u][i].ghi, r.limit)) any_newer = 1;
        end while (ss[s].pend.next(u) && !any_newer);
      end
      level0 = (r.level_before == 0) && (level_after == 0) && !r.coarse_seen;
      if (any_newer && !level0) begin
        skipped_checks++;
        return;
      end
      if (any_newer) run_checks++;
      else full_checks++;
      started = 0;
      reported = 0;
      run_req = 0;
      run_newer = 0;
      run_end = -10;
      run_first = 0;
      req_gen = 0;
      if (ss[s].pend.first(u)) begin
        do begin
          if (!started || u != run_end + 1) begin
            if (started && run_req && !run_newer && reported < 4) begin
              fail($sformatf("session %0d: unit %0d (gen %0d) acknowledged TRACKED before the drain up to %0d was not reported (Interface 6.5)",
                             s, run_first, req_gen, r.limit));
              reported++;
            end
            started = 1;
            run_req = 0;
            run_newer = 0;
          end
          run_end = u;
          foreach (ss[s].pend[u][i]) begin
            write_t w;
            w = ss[s].pend[u][i];
            if (!gen_le(w.ghi, r.limit)) run_newer = 1;
            else if (!w.optional && w.acked < r.t_begin && !run_req) begin
              run_req = 1;
              run_first = u;
              req_gen = w.ghi;
            end
          end
        end while (ss[s].pend.next(u));
        if (started && run_req && !run_newer && reported < 4)
          fail($sformatf("session %0d: unit %0d (gen %0d) acknowledged TRACKED before the drain up to %0d was not reported (Interface 6.5)",
                         s, run_first, req_gen, r.limit));
      end

      // Optional writes that even this drain did not report were covered earlier
      if (!any_newer) begin
        longint gone[$];
        if (ss[s].pend.first(u)) begin
          do begin
            for (int i = ss[s].pend[u].size() - 1; i >= 0; i--)
              if (ss[s].pend[u][i].acked < r.t_begin) ss[s].pend[u].delete(i);
            if (ss[s].pend[u].size() == 0) gone.push_back(u);
          end while (ss[s].pend.next(u));
        end
        foreach (gone[i]) ss[s].pend.delete(gone[i]);
      end
    endfunction


    // Every unit written up to the limit is reported where no newer write
    // to the same unit exists. The caller keeps its units apart.
    function void isolated_check(drain_rec r, string where);
      int s;
      int shown;
      longint u;
      if (r == null || r.failed || r.aborted || r.lenient || !r.ended) return;
      s = r.session;
      shown = 0;
      if (ss[s].pend.first(u)) begin
        do begin
          bit newer;
          newer = 0;
          foreach (ss[s].pend[u][i]) if (!gen_le(ss[s].pend[u][i].ghi, r.limit)) newer = 1;
          if (newer) continue;
          foreach (ss[s].pend[u][i]) begin
            write_t w;
            w = ss[s].pend[u][i];
            if (gen_le(w.ghi, r.limit) && !w.optional && w.acked < r.t_begin && shown < 4) begin
              fail($sformatf("%s: session %0d unit %0d (gen %0d), written apart from any other, missing from the drain up to %0d (Interface 6.5)",
                             where, s, u, w.ghi, r.limit));
              shown++;
            end
          end
        end while (ss[s].pend.next(u));
      end
    endfunction

    // Every granule of 2**level units that a reported extent holds has a
    // write in it. The level must be at or above every granule level that
    // the slice has used since it was last empty.
    function void granule_check(drain_rec r, int level, string where);
      longint size;
      int     shown;
      if (r == null || r.failed || r.aborted || r.lenient || !r.ended || level < 0 || level > 8) return;
      size = longint'(1) << level;
      shown = 0;
      foreach (r.sent[i]) begin
        longint a;
        longint b;
        a = longint'(r.sent[i][35:0]);
        b = a + longint'(r.sent[i][54:36]);
        for (longint blk = a - (a % size); blk <= b && shown < 4; blk += size) begin
          if (!ss[r.session].written.overlaps(blk, blk + size - 1)) begin
            fail($sformatf("%s: session %0d extent [%0d,%0d] holds the granule at %0d of %0d units with no write in it (Interface 6.1, 6.2)",
                           where, r.session, a, b, blk, size));
            shown++;
            break;
          end
        end
      end
    endfunction

    // A drain up to this generation may defer writes of newer generations
    function bit may_defer(int s, bit [7:0] limit);
      longint u;
      if (!gen_settled(s) || !gen_le(ss[s].gen, limit)) return 1;
      if (ss[s].pend.first(u)) begin
        do begin
          foreach (ss[s].pend[u][i]) if (!gen_le(ss[s].pend[u][i].ghi, limit)) return 1;
        end while (ss[s].pend.next(u));
      end
      return 0;
    endfunction

    // Pending units of a session, for directed checks

    function int pending_units(int s);
      return ss[s].pend.size();
    endfunction

    // ------------------------------------------------------------------------
    // Report port (Interface 3.4)
    // ------------------------------------------------------------------------

    function void take_lane(int lane, bit [63:0] data, bit [7:0] keep, bit [3:0] user, longint cycle,
                            output int kind, output int session);
      session = user[2:0];
      if (keep == 8'hFF && !user[3]) kind = 1;
      else if (keep == 8'h00 && user[3]) kind = 2;
      else if (keep == 8'h00 && user == 4'd0) kind = 0;
      else begin
        kind = -1;
        fail($sformatf("lane %0d carries tkeep %02h tuser %01h, neither extent, end marker nor empty (Interface 3.4)",
                       lane, keep, user));
      end
    endfunction

    function void on_beat(bit [127:0] data, bit [15:0] keep, bit [7:0] user, bit last, longint cycle);
      int kind[2];
      int sess[2];
      beats++;
      take_lane(0, data[63:0], keep[7:0], user[3:0], cycle, kind[0], sess[0]);
      take_lane(1, data[127:64], keep[15:8], user[7:4], cycle, kind[1], sess[1]);
      if (kind[0] == 0 && kind[1] != 0)
        fail("lane 1 used while lane 0 is empty (Interface 3.4)");
      if (kind[0] == 0 && kind[1] == 0)
        fail("beat with neither extent nor end marker (Interface 3.4)");
      if (kind[0] > 0 && kind[1] > 0) begin
        two_lane_beats++;
        if (sess[0] != sess[1]) mixed_beats++;
      end
      for (int l = 0; l < 2; l++) begin
        drain_rec r;
        bit [63:0] ext;
        if (kind[l] <= 0) continue;
        ext = (l == 0) ? data[63:0] : data[127:64];
        r = ss[sess[l]].drain;
        if (r == null) begin
          fail($sformatf("lane %0d: %s for session %0d, which has no drain (Interface 6.5)", l,
                         kind[l] == 1 ? "extent" : "end marker", sess[l]));
          continue;
        end
        if (!r.any_seen) r.first_cycle = cycle;
        r.any_seen = 1;
        if (kind[l] == 2) begin
          take_end(r, cycle);
        end else if (longint'(ext[35:0]) == START_ALL) begin
          take_whole(r, ext);
        end else begin
          take_extent(r, ext);
          r.sent_cycle.push_back(cycle);
        end
      end
      if (kind[0] == 2 && kind[1] == 2) end_pairs++;
      if (last) begin
        tlast_beats++;
        tlast_cycle = cycle;
      end
    endfunction

    // rpt_tlast of an accepted beat against the drains that counted at the
    // edge at which it was first presented. A beat keeps the flag with which
    // it was presented, so a drain that became active later does not count.
    function void check_tlast(bit [15:0] keep, bit [7:0] user, bit last, real presented,
                              bit [SESSIONS-1:0] active, bit [SESSIONS-1:0] maybe);
      bit [SESSIONS-1:0] ends;
      ends = '0;
      if (keep[7:0] == 8'h00 && user[3]) ends[user[2:0]] = 1;
      if (keep[15:8] == 8'h00 && user[7]) ends[user[6:4]] = 1;
      active &= ~ends;
      maybe &= ~ends;
      if (ends == '0 && last)
        fail("rpt_tlast on a beat without an end marker (Interface 3.4)");
      if (ends != '0 && last && active != '0) begin
        int s;
        s = 0;
        while (!active[s]) s++;
        fail($sformatf("rpt_tlast set on an end marker presented at %0.3f ns while the drain of session %0d was active (Interface 3.4)",
                       presented, s));
      end
      if (ends != '0 && !last && active == '0 && maybe == '0)
        fail($sformatf("rpt_tlast clear on an end marker presented at %0.3f ns with no other drain active (Interface 3.4)",
                       presented));
    endfunction

    // ------------------------------------------------------------------------
    // Resets (Interface 8.1)
    // ------------------------------------------------------------------------

    // The clk domain has been in reset for some edges
    function void clk_reset_acted();
      expq.delete();
      last_ack_cycle = -100;
      foreach (ss[s]) begin
        ss[s].pend.delete();
        ss[s].written.clear();
        ss[s].mark = MARK_CLEAR;
        if (ss[s].drain != null && ss[s].drain.confirmed) begin
          ss[s].drain.aborted = 1;
          ss[s].drain = null;
        end else if (ss[s].drain != null) begin
          // The request may still reach the slice once the reset ends
          ss[s].drain.reset_hit = 1;
          ss[s].drain.any_seen = 0;
          ss[s].drain.first_seen = 0;
          ss[s].drain.wn_seen = 0;
          ss[s].drain.have_prev = 0;
          ss[s].drain.extents = 0;
          ss[s].drain.wn_expect = WN_OPTIONAL;
          ss[s].drain.mark_may_clear = 1;
        end
        ss[s].last_end_time = -1.0e9;
        ss[s].drain_tag = 0;
        ss[s].drain_tag_known = 1;
      end
    endfunction

    function void clk_reset_released();
      foreach (ss[s]) begin
        if (!ss[s].enable) continue;
        ss[s].mark = ss[s].settled ? MARK_SET : MARK_MAYBE;
        ss[s].mark_lo = ss[s].gen;
        ss[s].mark_hi = ss[s].gen;
        foreach (ss[s].gen_log[i]) begin
          if (ss[s].gen_log[i].open) begin
            ss[s].mark_lo = gen_min(ss[s].mark_lo, ss[s].gen_log[i].value);
            ss[s].mark_hi = gen_max(ss[s].mark_hi, ss[s].gen_log[i].value);
          end
        end
      end
    endfunction

    function void apb_reset_fell(real window_end);
      epoch++;
      loose_until = window_end;
      foreach (ss[s]) begin
        ss[s].nsid = 0;
        ss[s].lba4k = 0;
        if (ss[s].enable) clear_session(s);
        ss[s].enable = 0;
        ss[s].settled = 0;
        ss[s].gen = 0;
        ss[s].gen_base = 0;
        ss[s].gen_log.delete();
        ss[s].mark = MARK_CLEAR;
        ss[s].pend.delete();
        ss[s].written.clear();
      end
    endfunction

    function void apb_reset_settled();
      foreach (ss[s]) ss[s].settled = 1;
    endfunction

  endclass

endpackage
