// ----------------------------------------------------------------------------
// cbt_bench_pkg.sv - stimulus, APB master and tests of the testbench
// ----------------------------------------------------------------------------

package cbt_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import cbt_ref_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] A_ID     = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam int        O_CTRL    = 'h00;
  localparam int        O_NSID    = 'h04;
  localparam int        O_GEN     = 'h08;
  localparam int        O_DRAIN   = 'h0C;
  localparam int        O_STAT    = 'h10;
  localparam int        O_UPDATES = 'h18;
  localparam int        O_BUSY    = 'h1C;
  localparam bit [31:0] ID_VALUE  = 32'h4342_5401;

  // Roles of planned units
  localparam int        ROLE_OLD  = 0;
  localparam int        ROLE_NEW  = 1;
  localparam int        ROLE_LATE = 2;

  function automatic bit [11:0] ra(int s, int offset);
    return 12'h100 + 12'(32 * s) + 12'(offset);
  endfunction

  // ==========================================================================
  // Stimulus records
  // ==========================================================================

  typedef struct {
    bit [127:0] data;
    int         session;
    bit         rated;
  } direct_t;

  typedef struct {
    int     mode;
    bit     strict;
    real    target;
    int     gap;
    longint base;
    longint span;
    int     max_units;
    int     pattern;
    longint stride;
    longint cursor;
  } flow_t;

  // ==========================================================================
  // Bench
  // ==========================================================================

  class cbt_bench;

    virtual cbt_tb_if vif;

    function new(virtual cbt_tb_if bus);
      vif = bus;
    endfunction

    // ========================================================================
    // Bench state
    // ========================================================================

    string      test_name = "workload";
    int         seed = 1;
    real        period = 1.0667;
    real        pclk_offset = 0.0;
    longint     cycle = 0;
    real        edge_time = 0.0;
    bit         checking = 1'b0;
    cbt_model   model;
    semaphore   apb_lock;
    int         window = 6;
    int         merge_width = 32;
    longint     watchdog_cycles = 60000;
    bit         verbose = 1'b0;
    real        apb_last_end = -100.0;

    // Command source
    direct_t    direct_q[$];
    bit         cmd_hold = 1'b0;
    bit         hold_rated = 1'b0;
    int         hold_session = -1;
    bit [127:0] hold_data = '0;
    bit [15:0]  next_tag = 16'd0;
    flow_t      flow[8];
    real        q_est[8];
    int         server[8];
    int         upd_base[8];
    bit         cleared[8];
    longint     next_due[8];
    bit         traffic = 1'b0;
    int         fill_pct = 0;
    longint     accepted = 0;

    // Report port ready
    int         ready_mode = 0;
    int         ready_pct = 100;
    int         burst_left = 0;
    bit         burst_value = 1'b1;

    // Report port hold check
    bit         stalled = 1'b0;
    bit [127:0] stall_data = '0;
    bit [15:0]  stall_keep = '0;
    bit [7:0]   stall_user = '0;
    bit         stall_last = 1'b0;
    real        last_sample = 0.0;

    // Report port end flag
    bit         presenting = 1'b0;
    bit         drains_known = 1'b0;
    bit [7:0]   drains_active = '0;
    bit [7:0]   drains_maybe = '0;
    real        presented_time = 0.0;
    bit         tlast_waiting = 1'b0;
    bit [15:0]  waiting_keep = '0;
    bit [7:0]   waiting_user = '0;
    bit         waiting_last = 1'b0;

    // Reset history
    real        rst_fall[$];
    real        rst_rise[$];
    longint     rst_fall_cycle = 0;
    longint     rst_rise_cycle = 0;
    bit         rst_act_pending = 1'b0;
    bit         rst_in_window = 1'b0;
    bit         rst_release_pending = 1'b0;
    bit         rst_ready_check = 1'b0;
    real        apb_rst_fall = -1.0e9;
    real        apb_rst_rise = -1.0e9;
    bit         apb_settle_pending = 1'b0;
    real        apb_settle_at = 0.0;
    longint     last_accept_cycle = -1;
    bit         start_high = 1'b0;

    // Drains started by the bench
    bit         level_reads = 1'b1;
    real        drain_access_ns = 0.0;
    bit         drain_busy[8];
    int         running = 0;
    drain_rec   group_rec[8];

    // Planned units of deep traffic
    longint     plan_unit[8][$];
    int         plan_role[8][$];
    int         plan_order[8];
    int         spare_slot[8];
    longint     send_list[8][$];
    int         held_level[8];

    // Commands recorded at the port during a setup write
    bit         probe_on = 1'b0;
    real        probe_time[bit [15:0]];
    bit [127:0] probe_data[bit [15:0]];
    bit [1:0]   probe_status[bit [15:0]];
    real        probe_ack_time[bit [15:0]];

    // ========================================================================
    // Clocks
    // ========================================================================

    task run_clk();
      forever begin
        #(period / 2.0);
        vif.clk = ~vif.clk;
      end
    endtask

    task run_pclk();
      #(pclk_offset);
      forever begin
        #5.0;
        vif.pclk = ~vif.pclk;
      end
    endtask

    // ========================================================================
    // Reset watch
    // ========================================================================

    task watch_rst();
      forever begin
        if (vif.rst_n) begin
          @(negedge vif.rst_n);
          rst_fall.push_back($realtime);
          rst_rise.push_back(1.0e30);
          rst_fall_cycle = cycle;
          rst_act_pending = 1'b1;
        end
        @(posedge vif.rst_n);
        rst_rise[rst_rise.size() - 1] = $realtime;
        rst_rise_cycle = cycle;
        rst_release_pending = 1'b1;
        rst_ready_check = 1'b1;
      end
    endtask

    task watch_presetn();
      forever begin
        @(negedge vif.presetn);
        apb_rst_fall = $realtime;
        if (checking) begin
          model.now = $realtime;
          model.apb_reset_fell($realtime + 8.0 * period);
        foreach (cleared[i]) cleared[i] = 1'b1;
          apb_settle_at = $realtime + 8.0 * period;
          apb_settle_pending = 1'b1;
        end
        @(posedge vif.presetn);
        apb_rst_rise = $realtime;
      end
    endtask

    // PSLVERR rule from the clk domain reset (Interface 4.3). A reset that
    // falls after the request may have left the clk domain is allowed either
    // outcome, because the access may already have taken effect; the effect
    // itself is checked against PSLVERR by reading the register back.
    function int clk_err_rule(real t_begin, real t_end);
      int rule;
      rule = ERR_NO;
      for (int i = 0; i < rst_fall.size(); i++) begin
        if (rst_rise[i] < t_begin - 60.0) continue;
        if (rst_fall[i] >= t_end) continue;
        if (rst_rise[i] <= t_begin) rule = err_combine(rule, ERR_EITHER);
        else if (rst_fall[i] <= t_begin + 1.0 && rst_rise[i] >= t_end) rule = err_combine(rule, ERR_YES);
        else if (rst_fall[i] <= t_begin + 1.0 && rst_rise[i] > t_begin + 30.0) rule = err_combine(rule, ERR_YES);
        else rule = err_combine(rule, ERR_EITHER);
      end
      return rule;
    endfunction


    function bit clk_reset_near(real t_begin, real t_end);
      for (int i = 0; i < rst_fall.size(); i++) begin
        if (rst_rise[i] < t_begin - 80.0) continue;
        if (rst_fall[i] >= t_end) continue;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Command source
    // ========================================================================

    function bit [127:0] make_cmd(bit [31:0] nsid, bit [63:0] slba, bit [15:0] nlb);
      bit [127:0] d;
      d = '0;
      d[31:0] = nsid;
      d[95:32] = slba;
      d[111:96] = nlb;
      return d;
    endfunction

    // Write descriptor for units [first, last] of a session
    function bit [127:0] unit_cmd(int s, longint first, longint last);
      bit [63:0] slba;
      bit [63:0] elba;
      int o0;
      int o1;
      if (model.ss[s].lba4k) return make_cmd(model.ss[s].nsid, 64'(first), 16'(last - first));
      o0 = $urandom_range(7);
      o1 = $urandom_range(7);
      if (first == last && o1 < o0) begin
        int t;
        t = o0;
        o0 = o1;
        o1 = t;
      end
      slba = 64'(first) * 8 + 64'(o0);
      elba = 64'(last) * 8 + 64'(o1);
      return make_cmd(model.ss[s].nsid, slba, 16'(elba - slba));
    endfunction

    function bit [127:0] unmatched_cmd();
      bit [31:0] nsid;
      nsid = 32'hF000_0000 | 32'($urandom_range(16'hFFFF));
      return make_cmd(nsid, {32'($urandom), 32'($urandom)}, 16'($urandom_range(255)));
    endfunction

    function void present(bit [127:0] data, int session, bit rated);
      hold_data = data;
      hold_data[127:112] = next_tag;
      next_tag++;
      hold_session = session;
      hold_rated = rated;
      cmd_hold = 1'b1;
    endfunction

    function bit [127:0] flow_cmd(int s);
      longint first;
      longint len;
      len = (flow[s].max_units > 1) ? longint'($urandom_range(flow[s].max_units - 1)) : 0;
      case (flow[s].pattern)
        1: begin
          first = flow[s].base + flow[s].cursor;
          flow[s].cursor += flow[s].stride;
          if (flow[s].cursor >= flow[s].span) flow[s].cursor = flow[s].cursor % flow[s].stride + 1;
          len = 0;
        end
        2: begin
          first = flow[s].base + flow[s].cursor;
          flow[s].cursor -= flow[s].stride;
          if (flow[s].cursor < 0) flow[s].cursor = flow[s].span - 1 - (flow[s].span - 1 - flow[s].cursor) % flow[s].stride;
          len = 0;
        end
        default: begin
          first = flow[s].base + longint'($urandom) % (flow[s].span - len);
        end
      endcase
      return unit_cmd(s, first, first + len);
    endfunction

    function void choose_command();
      int start;
      int s;
      direct_t d;
      if (direct_q.size() > 0) begin
        d = direct_q.pop_front();
        present(d.data, d.session, d.rated);
        return;
      end
      if (!traffic) return;
      start = $urandom_range(7);
      for (int k = 0; k < 8; k++) begin
        s = (start + k) % 8;
        if (flow[s].mode == 0) continue;
        if (model.owner(model.ss[s].nsid) != s) continue;
        if (flow[s].mode == 1 && q_est[s] + 1.0 > flow[s].target) continue;
        if (flow[s].mode == 2 && cycle < next_due[s]) continue;
        if (flow[s].mode == 2 && flow[s].strict && q_est[s] > 6.0) continue;
        present(flow_cmd(s), s, flow[s].strict);
        if (flow[s].mode == 2)
          next_due[s] = cycle + longint'(flow[s].gap / 2) + longint'($urandom_range(flow[s].gap));
        return;
      end
      if (fill_pct > 0 && $urandom_range(99) < fill_pct) present(unmatched_cmd(), -1, 1'b0);
    endfunction

    function void push_write(int s, longint first, longint last, bit rated = 1'b0);
      direct_t d;
      d.data = unit_cmd(s, first, last);
      d.session = s;
      d.rated = rated;
      direct_q.push_back(d);
    endfunction

    function void push_raw(bit [127:0] data, int s, bit rated = 1'b0);
      direct_t d;
      d.data = data;
      d.session = s;
      d.rated = rated;
      direct_q.push_back(d);
    endfunction

    function void flow_hard(int s, real target, longint base, longint span);
      flow[s].mode = 1;
      flow[s].strict = 1'b1;
      flow[s].target = target;
      flow[s].base = base;
      flow[s].span = span;
      flow[s].max_units = 1;
      flow[s].pattern = 0;
    endfunction

    function void flow_paced(int s, int gap, longint base, longint span, int max_units, bit strict = 1'b0);
      flow[s].mode = 2;
      flow[s].strict = strict && gap > window;
      flow[s].gap = gap;
      flow[s].base = base;
      flow[s].span = span;
      flow[s].max_units = max_units;
      flow[s].pattern = 0;
      next_due[s] = cycle + longint'($urandom_range(gap));
    endfunction

    function void flow_sweep(int s, real target, longint base, longint span, longint stride, bit down);
      flow[s].mode = 1;
      flow[s].strict = 1'b1;
      flow[s].target = target;
      flow[s].base = base;
      flow[s].span = span;
      flow[s].max_units = 1;
      flow[s].pattern = down ? 2 : 1;
      flow[s].stride = stride;
      flow[s].cursor = down ? span - 1 : 0;
    endfunction

    // ========================================================================
    // Clocked drive and sample
    // ========================================================================

    function void drive();
      case (ready_mode)
        0: vif.rpt_tready = 1'b1;
        1: vif.rpt_tready = ($urandom_range(99) < ready_pct);
        2: vif.rpt_tready = 1'b0;
        default: begin
          if (burst_left <= 0) begin
            burst_value = !burst_value;
            burst_left = burst_value ? $urandom_range(1, 40) : $urandom_range(1, 30);
          end
          burst_left--;
          vif.rpt_tready = burst_value;
        end
      endcase
      if (!cmd_hold && checking) choose_command();
      vif.cmd_valid = cmd_hold;
      vif.cmd_data = cmd_hold ? hold_data : '0;
    endfunction

    function void reset_watch();
      if (rst_act_pending && cycle >= rst_fall_cycle + 4) begin
        if (verbose) $display("%0.1f clk domain reset acted, rst_n fell at edge %0d", $realtime, rst_fall_cycle);
        rst_act_pending = 1'b0;
        rst_in_window = 1'b1;
        if (checking) model.clk_reset_acted();
        stalled = 1'b0;
      end
      if (rst_in_window && vif.rst_n && cycle > rst_rise_cycle + 1) rst_in_window = 1'b0;
      if (rst_release_pending && vif.rst_n && cycle >= rst_rise_cycle + 1 && !rst_act_pending) begin
        if (verbose) $display("%0.1f clk domain reset released, rst_n rose after edge %0d", $realtime, rst_rise_cycle);
        rst_release_pending = 1'b0;

        if (checking) model.clk_reset_released();
      end
      if (checking && rst_in_window) begin
        if (vif.cmd_ready) model.fail("cmd_ready high while the clk domain is in reset (Interface 3.2, 8.1)");
        if (vif.rpt_tvalid) model.fail("rpt_tvalid high while the clk domain is in reset (Interface 8.1)");
        if (vif.ack_valid) model.fail("ack_valid high while the clk domain is in reset (Interface 8.1)");
      end
      if (rst_ready_check && vif.rst_n && cycle == rst_rise_cycle + 4) begin
        rst_ready_check = 1'b0;
        if (checking && !vif.cmd_ready) model.fail("cmd_ready still low 4 edges after rst_n rose (Interface 8.2)");
      end
      if (apb_settle_pending && $realtime >= apb_settle_at) begin
        apb_settle_pending = 1'b0;
        model.apb_reset_settled();
      end
    endfunction

    function void sample();
      bit reset_since;
      model.now = $realtime;
      reset_watch();
      reset_since = (rst_fall.size() > 0 && rst_fall[rst_fall.size() - 1] >= last_sample - period) || !vif.rst_n ||
                    rst_in_window;
      last_sample = $realtime;

      // Slice queue estimates, one update per slot. Updates merged in
      // pieces take more slots, so flows that expect TRACKED write single
      // units or leave idle slots.
      for (int s = 0; s < 8; s++) begin
        if (server[s] > 0) server[s]--;
        if (server[s] == 0 && q_est[s] >= 1.0) begin
          q_est[s] -= 1.0;
          server[s] = window;
        end
      end
      if (!checking) begin
        stalled = 1'b0;
        presenting = 1'b0;
        tlast_waiting = 1'b0;
        return;
      end

      // Command port transfer at the next edge
      if (vif.cmd_valid && vif.cmd_ready) begin
        model.on_accept(vif.cmd_data, cycle + 1, edge_time + period, hold_rated);
        last_accept_cycle = cycle + 1;
        if (hold_session >= 0) q_est[hold_session] += 1.0;
        cmd_hold = 1'b0;
        accepted++;
      end

      // Acknowledge loaded at this edge
      if (vif.ack_valid) model.on_ack(vif.ack_tag, vif.ack_status, cycle, edge_time);

      // Report port. A beat loaded at the last edge is first presented at
      // the next one, so its rpt_tlast is judged in the sample after that
      // edge, against the drains that counted there.
      if (presenting) begin
        model.drains_at(edge_time, drains_active, drains_maybe);
        presented_time = edge_time;
        presenting = 1'b0;
        drains_known = 1'b1;
      end
      if (tlast_waiting && drains_known) begin
        model.check_tlast(waiting_keep, waiting_user, waiting_last, presented_time, drains_active, drains_maybe);
        tlast_waiting = 1'b0;
      end
      if (vif.rpt_tvalid && !stalled) begin
        presenting = 1'b1;
        drains_known = 1'b0;
      end
      if (stalled && !reset_since) begin
        if (!vif.rpt_tvalid) model.fail("rpt_tvalid fell before the beat was accepted (Interface 3.4)");
        else if (vif.rpt_tdata != stall_data || vif.rpt_tkeep != stall_keep || vif.rpt_tuser != stall_user || vif.rpt_tlast != stall_last)
          model.fail("report beat changed while rpt_tvalid waited for rpt_tready (Interface 3.4)");
      end
      stalled = vif.rpt_tvalid && !vif.rpt_tready;
      stall_data = vif.rpt_tdata;
      stall_keep = vif.rpt_tkeep;
      stall_user = vif.rpt_tuser;
      stall_last = vif.rpt_tlast;
      if (vif.rpt_tvalid && vif.rpt_tready) begin
        model.on_beat(vif.rpt_tdata, vif.rpt_tkeep, vif.rpt_tuser, vif.rpt_tlast, cycle + 1);
        waiting_keep = vif.rpt_tkeep;
        waiting_user = vif.rpt_tuser;
        waiting_last = vif.rpt_tlast;
        tlast_waiting = 1'b1;
        if (drains_known) begin
          model.check_tlast(waiting_keep, waiting_user, waiting_last, presented_time, drains_active, drains_maybe);
          tlast_waiting = 1'b0;
        end
      end
    endfunction

    task cycle_loop();
      forever begin
        @(posedge vif.clk);
        cycle++;
        edge_time = $realtime;
        #(period * 0.25);
        drive();
        #(period * 0.5);
        sample();
      end
    endtask

    task cycles(int n);
      repeat (n) @(posedge vif.clk);
    endtask

    // ========================================================================
    // APB3 master
    // ========================================================================

    task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit err, output bit aborted,
                              output real t_begin, output real t_end);
      int waits;
      bit drain_write;
      bit disabling;
      drain_write = write && reg_kind(addr) == 3 && {addr[4:2], 2'b00} == 5'(O_DRAIN);
      disabling = write && reg_kind(addr) == 3 && {addr[4:2], 2'b00} == 5'(O_CTRL) && !wdata[0];
      apb_lock.get();
      rdata = '0;
      err = 1'b0;
      aborted = 1'b0;
      t_begin = $realtime;
      t_end = $realtime;
      // Back-to-back accesses start their setup phase at the completing edge
      while (!vif.presetn) @(posedge vif.pclk);
      if ($realtime - apb_last_end > 1.5 || !vif.presetn) begin
        @(posedge vif.pclk);
        #1.0;
      end
      if (!vif.presetn) begin
        aborted = 1'b1;
        apb_lock.put();
        return;
      end

      // Setup phase
      vif.psel = 1'b1;
      vif.penable = 1'b0;
      vif.pwrite = write;
      vif.paddr = addr;
      vif.pwdata = wdata;
      t_begin = $realtime;
      if (drain_write) model.drain_write_began(int'(addr[7:5]), t_begin);
      if (disabling) model.disable_began(int'(addr[7:5]));
      @(posedge vif.pclk);
      #1.0;

      // Access phase
      vif.penable = 1'b1;
      waits = 0;
      forever begin
        #8.0;
        if (!vif.presetn) begin
          aborted = 1'b1;
          break;
        end
        if (vif.pready) begin
          rdata = vif.prdata;
          err = vif.pslverr;
          break;
        end
        waits++;
        if (waits > 400) begin
          model.fail($sformatf("APB access to %03h never completed", addr));
          aborted = 1'b1;
          break;
        end
        @(posedge vif.pclk);
        #1.0;
      end
      if (!aborted) begin
        @(posedge vif.pclk);
        t_end = $realtime;
        apb_last_end = t_end;
        if (drain_write) model.drain_write_ended(int'(addr[7:5]), err, 1'b0, t_end);
        if (verbose) $display("%0.1f apb %s %03h %08h -> %08h err %0d", $realtime, write ? "wr" : "rd", addr, wdata, rdata, err);
        if (waits == 0)
          model.fail($sformatf("APB access to %03h completed in its first access cycle (Interface 3.5)", addr));
        #1.0;
      end else begin
        t_end = $realtime;
        if (drain_write) model.drain_write_ended(int'(addr[7:5]), err, 1'b1, t_end);
      end
      vif.psel = 1'b0;
      vif.penable = 1'b0;
      vif.pwrite = 1'b0;
      apb_lock.put();
    endtask

    // Address classes
    function int reg_kind(bit [11:0] addr);
      bit [11:0] a;
      a = {addr[11:2], 2'b00};
      if (a == A_ID) return 1;
      if (a == A_STATUS) return 2;
      if (a >= 12'h100 && a < 12'h200) begin
        case (a[4:0])
          5'h00, 5'h04, 5'h08, 5'h0C, 5'h10, 5'h18, 5'h1C: return 3;
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    function void check_err(bit [11:0] addr, bit write, bit err, real t_begin, real t_end);
      int kind;
      int rule;
      kind = reg_kind(addr);
      if (kind == 1 || kind == 2) rule = ERR_NO;
      else if (kind == 0) rule = (clk_err_rule(t_begin, t_end) == ERR_NO) ? ERR_NO : ERR_EITHER;
      else rule = clk_err_rule(t_begin, t_end);
      if (rule == ERR_YES && !err)
        model.fail($sformatf("%s of %03h completed without PSLVERR during a clk domain reset (Interface 4.3)",
                             write ? "write" : "read", addr));
      if (rule == ERR_NO && err)
        model.fail($sformatf("%s of %03h failed with PSLVERR (Interface 4.3)", write ? "write" : "read", addr));
    endfunction

    // Field checks of a read (Interface 4.2)
    function void check_read(bit [11:0] addr, bit [31:0] data, real t_begin, real t_end);
      int kind;
      int s;
      int offset;
      bit clean;
      kind = reg_kind(addr);
      clean = !clk_reset_near(t_begin, t_end) && apb_rst_fall < t_begin - 400.0;
      model.now = $realtime;
      if (kind == 0) begin
        if (data != 0) model.fail($sformatf("unlisted address %03h reads %08h (Interface 4.1)", addr, data));
        return;
      end
      if (kind == 1) begin
        if (data != ID_VALUE) model.fail($sformatf("ID reads %08h (Interface 4.1)", data));
        return;
      end
      if (kind == 2) begin
        if (data[31:16] != 0 || data[7:1] != 0) model.fail($sformatf("STATUS reserved bits set: %08h (Interface 4.2)", data));
        if (clean && !data[0]) model.fail("STATUS bit 0 low with the clk domain out of reset (Interface 4.2)");
        for (int n = 0; n < 8; n++) begin
          if (!clean) break;
          if (model.ss[n].drain != null && model.ss[n].drain.confirmed && model.ss[n].drain.t_end < t_begin - SYNC_NS &&
              !data[8 + n])
            model.fail($sformatf("STATUS drain bit of session %0d low during its drain (Interface 4.2)", n));
          if (model.ss[n].drain == null && model.ss[n].last_end_time < t_begin - SYNC_NS && !drain_busy[n] && data[8 + n])
            model.fail($sformatf("STATUS drain bit of session %0d high with no drain active (Interface 4.2)", n));
        end
        return;
      end
      s = (addr - 12'h100) / 32;
      offset = addr[4:0] & 5'h1C;
      case (offset)
        O_CTRL: begin
          if (data[31:24] != 0 || data[15:10] != 0 || data[7:2] != 0)
            model.fail($sformatf("CTRL of session %0d reserved bits set: %08h (Interface 4.2)", s, data));
          if (data[23:16] != 8'(merge_width))
            model.fail($sformatf("CTRL.merge_width of session %0d reads %0d, expected %0d (Interface 4.2)", s, data[23:16], merge_width));
          if (model.ss[s].settled && clean) begin
            if (data[0] != model.ss[s].enable || data[1] != model.ss[s].lba4k)
              model.fail($sformatf("CTRL of session %0d reads %08h, enable %0d lba_4k %0d expected (Interface 4.2)",
                                   s, data, model.ss[s].enable, model.ss[s].lba4k));
            if (data[8] != model.ss[s].enable)
              model.fail($sformatf("CTRL.active of session %0d reads %0d with the session %s (Interface 6.6)",
                                   s, data[8], model.ss[s].enable ? "enabled" : "disabled"));
            if (model.ss[s].enable && data[9])
              model.fail($sformatf("CTRL.clearing of active session %0d set (Interface 6.6)", s));
          end
        end
        O_NSID: begin
          if (model.ss[s].settled && clean && data != model.ss[s].nsid)
            model.fail($sformatf("NSID of session %0d reads %08h, expected %08h (Interface 4.2)", s, data, model.ss[s].nsid));
        end
        O_GEN: begin
          if (data[31:8] != 0) model.fail($sformatf("GEN of session %0d reserved bits set: %08h (Interface 4.2)", s, data));
          if (model.gen_settled(s) && apb_rst_fall < t_begin - 400.0 && data[7:0] != model.ss[s].gen)
            model.fail($sformatf("GEN of session %0d reads %0d, expected %0d (Interface 4.2)", s, data[7:0], model.ss[s].gen));
        end
        O_DRAIN: begin
          if (data[31:9] != 0) model.fail($sformatf("DRAIN of session %0d reserved bits set: %08h (Interface 4.2)", s, data));
          if (clean && !drain_busy[s] && model.ss[s].drain_tag_known && data[7:0] != model.ss[s].drain_tag)
            model.fail($sformatf("DRAIN of session %0d reads tag %0d, last written %0d (Interface 4.2)", s, data[7:0], model.ss[s].drain_tag));
        end
        O_STAT: begin
          if (data[7:6] != 0 || data[15:12] != 0 || data[23:17] != 0)
            model.fail($sformatf("STAT of session %0d reserved bits set: %08h (Interface 4.2)", s, data));
          if (data[11:8] > 8) model.fail($sformatf("STAT granule level of session %0d is %0d (Interface 4.2)", s, data[11:8]));
          if (data[5:0] > 32) model.fail($sformatf("STAT free leaves of session %0d is %0d (Interface 4.2)", s, data[5:0]));
        end
        default: ;
      endcase
    endfunction

    task reg_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
      bit aborted;
      real tb;
      real te;
      apb_access(1'b0, addr, 32'd0, data, err, aborted, tb, te);
      if (aborted) begin
        err = 1'b1;
        return;
      end
      model.now = $realtime;
      check_err(addr, 1'b0, err, tb, te);
      if (!err) check_read(addr, data, tb, te);
    endtask

    task reg_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
      bit aborted;
      bit [31:0] rdata;
      real tb;
      real te;
      apb_access(1'b1, addr, data, rdata, err, aborted, tb, te);
      if (aborted) begin
        err = 1'b1;
        return;
      end
      model.now = $realtime;
      check_err(addr, 1'b1, err, tb, te);
    endtask

    task rd(input bit [11:0] addr, output bit [31:0] data);
      bit err;
      reg_read(addr, data, err);
    endtask

    task wr(input bit [11:0] addr, input bit [31:0] data);
      bit err;
      reg_write(addr, data, err);
    endtask

    // ========================================================================
    // Session setup
    // ========================================================================

    task set_gen(int s, bit [7:0] value, output bit err);
      bit aborted;
      bit [31:0] rdata;
      real tb;
      real te;
      model.now = $realtime;
      model.gen_write_open(s, value, $realtime);
      apb_access(1'b1, ra(s, O_GEN), {24'd0, value}, rdata, err, aborted, tb, te);
      model.now = $realtime;
      if (!aborted) check_err(ra(s, O_GEN), 1'b1, err, tb, te);
      model.gen_write_close(s, err || aborted, tb, te);
    endtask

    task bump_gen(int s);
      bit err;
      set_gen(s, model.ss[s].gen + 8'd1, err);
    endtask

    // Commands of the session's namespace are kept out while its setup changes
    task quiesce(int s);
      model.unsettle(s);
      cycles(14);
    endtask

    task set_nsid(int s, bit [31:0] value);
      bit err;
      bit was;
      was = model.ss[s].settled;
      quiesce(s);
      reg_write(ra(s, O_NSID), value, err);
      if (!err) model.set_nsid(s, value);
      if (was || !model.ss[s].enable) model.settle(s);
    endtask

    // A session that has never been cleared is active once its enable write
    // has completed; any other waits for CTRL.active to follow CTRL.enable
    task settle_session(int s);
      bit [31:0] data;
      bit err;
      int tries;
      tries = 0;
      if (!cleared[s] && model.ss[s].enable) begin
        model.settle(s);
        return;
      end
      forever begin
        apb_read_raw(ra(s, O_CTRL), data, err);
        if (!err && data[8] == model.ss[s].enable) break;
        tries++;
        if (tries > 200) begin
          model.fail($sformatf("CTRL.active of session %0d did not follow CTRL.enable (Interface 6.6)", s));
          break;
        end
      end
      if (!err && !data[9]) cleared[s] = 1'b0;
      model.settle(s);
    endtask

    task apb_read_raw(input bit [11:0] addr, output bit [31:0] data, output bit err);
      bit aborted;
      real tb;
      real te;
      apb_access(1'b0, addr, 32'd0, data, err, aborted, tb, te);
      if (aborted) err = 1'b1;
    endtask

    task set_ctrl(int s, bit enable, bit lba4k);
      bit err;
      quiesce(s);
      reg_write(ra(s, O_CTRL), {30'd0, lba4k, enable}, err);
      if (!err) begin
        if (model.ss[s].enable && !enable) cleared[s] = 1'b1;
        model.set_lba4k(s, lba4k);
        model.set_enable(s, enable);
      end
      settle_session(s);
    endtask

    task setup_session(int s, bit [31:0] nsid, bit lba4k, bit [7:0] gen, input bit quiesced = 1'b0);
      bit err;
      if (!quiesced) quiesce(s);
      reg_write(ra(s, O_NSID), nsid, err);
      if (!err) model.set_nsid(s, nsid);
      if (gen != model.ss[s].gen) set_gen(s, gen, err);
      reg_write(ra(s, O_CTRL), {30'd0, lba4k, 1'b1}, err);
      if (!err) begin
        model.set_lba4k(s, lba4k);
        model.set_enable(s, 1'b1);
      end
      settle_session(s);
    endtask

    function bit [31:0] pick_nsid(int s);
      return 32'h0001_0000 + 32'(s * 32'h111) + 32'($urandom_range(255) << 16);
    endfunction

    task setup_sessions(bit [7:0] mask, bit [7:0] gen, bit [31:0] salt);
      for (int s = 0; s < 8; s++) if (mask[s]) model.unsettle(s);
      cycles(14);
      for (int s = 0; s < 8; s++) begin
        if (mask[s]) setup_session(s, pick_nsid(s) ^ salt, (s % 2 == 1) ^ seed[0], gen, 1'b1);
      end
    endtask

    task setup_all(bit [7:0] gen);
      setup_sessions(8'hFF, gen, 32'd0);
    endtask

    // One write per update slot
    task paced_write(int s, longint first, longint last);
      push_write(s, first, last, 1'b1);
      wait_direct_queue();
      cycles(window - 1);
    endtask

    task paced_raw(bit [127:0] data, int s);
      push_raw(data, s, 1'b0);
      wait_direct_queue();
      cycles(window - 1);
    endtask


    task read_width();
      bit [31:0] data;
      bit err;
      apb_read_raw(ra(0, O_CTRL), data, err);
      if (data[23:16] == 8'd16 || data[23:16] == 8'd32) merge_width = data[23:16];
      else model.fail($sformatf("CTRL.merge_width reads %0d, not 16 or 32 (Interface 4.2)", data[23:16]));
      window = 5 + 32 / merge_width;
    endtask

    // ========================================================================
    // Traffic control
    // ========================================================================

    // Waits until every command has been acknowledged and the slices are idle
    task wait_quiet(int extra = 0);
      int guard;
      guard = 0;
      while ((direct_q.size() > 0 || cmd_hold || model.expq.size() > 0) && guard < 20000) begin
        @(posedge vif.clk);
        guard++;
      end
      if (guard >= 20000) model.fail("commands still outstanding after 20000 cycles");
      guard = 0;
      while (guard < 2000) begin
        bit busy;
        busy = 1'b0;
        foreach (q_est[i]) if (q_est[i] > 0.0) busy = 1'b1;
        if (!busy) break;
        @(posedge vif.clk);
        guard++;
      end
      cycles(40 + extra);
    endtask

    task stop_traffic(int extra = 0);
      traffic = 1'b0;
      wait_quiet(extra);
    endtask

    task wait_direct();
      int guard;
      guard = 0;
      while ((direct_q.size() > 0 || cmd_hold) && guard < 20000) begin
        @(posedge vif.clk);
        guard++;
      end
      while (model.expq.size() > 0 && guard < 20000) begin
        @(posedge vif.clk);
        guard++;
      end
    endtask

    task wait_direct_queue();
      while (direct_q.size() > 0 || cmd_hold) @(posedge vif.clk);
    endtask

    // ========================================================================
    // Drains
    // ========================================================================

    task read_level(int s, output int level, output bit [31:0] stat);
      bit err;
      reg_read(ra(s, O_STAT), stat, err);
      level = err ? -1 : int'(stat[11:8]);
    endtask

    task drain_start(int s, bit [7:0] limit, output drain_rec r, output bit err);
      int level;
      bit [31:0] stat;
      bit aborted;
      bit [31:0] rdata;
      real tb;
      real te;
      // STAT is read only where the granule level decides the completeness check
      level = -1;
      if (model.may_defer(s, limit) && level_reads) read_level(s, level, stat);
      model.now = $realtime;
      r = model.drain_prepare(s, limit, level, $realtime);
      apb_access(1'b1, ra(s, O_DRAIN), {24'd0, limit}, rdata, err, aborted, tb, te);
      model.now = $realtime;
      drain_access_ns = te - tb;
      if (aborted) begin
        if (r != null) r.lenient = 1'b1;
        err = 1'b1;
        return;
      end
      model.drain_complete(s, r, err, clk_err_rule(tb, te), tb, te);
      if (r != null) r.complete_cycle = cycle;
    endtask

    task drain_finish(drain_rec r, int timeout);
      int waited;
      int level;
      bit [31:0] stat;
      waited = 0;
      while (!r.ended && !r.aborted && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      if (!r.ended && !r.aborted && r.reset_hit) begin
        // A request that reached the slice before rst_n acted ends without an end marker
        if (model.ss[r.session].drain == r) model.ss[r.session].drain = null;
        r.aborted = 1'b1;
        return;
      end
      if (!r.ended && !r.aborted) begin
        model.fail($sformatf("drain of session %0d up to %0d did not end within %0d cycles (Interface 6.5)",
                             r.session, r.limit, timeout));
        return;
      end

      if (r.aborted) return;
      level = -1;
      if (r.level_before == 0) read_level(r.session, level, stat);
      model.now = $realtime;
      model.drain_check(r, level);

    endtask

    task drain(int s, bit [7:0] limit, output drain_rec r, input int timeout = 20000);
      bit err;
      while (drain_busy[s]) @(posedge vif.clk);
      drain_busy[s] = 1'b1;
      drain_start(s, limit, r, err);
      if (r != null && !err) drain_finish(r, timeout);
      drain_busy[s] = 1'b0;
    endtask

    task drain_now(int s);
      drain_rec r;
      drain(s, model.ss[s].gen, r);
    endtask

    task drain_sessions(bit [7:0] mask);
      fork
        begin
          for (int s = 0; s < 8; s++) begin
            if (!mask[s]) continue;
            fork
              automatic int k = s;
              drain_now(k);
            join_none
            cycles($urandom_range(1, 30));
          end
          wait fork;
        end
      join
    endtask

    // ========================================================================
    // Deep traffic over every slice
    // ========================================================================

    // Units lie on a 1024-unit grid with an offset of 256 to 767, so no two
    // of them share or touch a granule block even at 256 units. A quarter is
    // packed at the bottom of the space and the rest is spread up to 2**36
    // in clusters of eight, so that fences with high bits set have units
    // just below them.
    function void deep_plan(int s, int total, int order);
      longint dense;
      longint step;
      longint cluster;
      int     turn;
      int     run;
      plan_unit[s].delete();
      plan_role[s].delete();
      plan_order[s] = order;
      dense = longint'(total / 4);
      step = ((64'h10_0000_0000 - 64'h20_0000) / ((longint'(total) - dense) / 8 + 1)) & ~64'h3FF;
      cluster = 0;
      turn = $urandom_range(total - 1);
      run = 12 + $urandom_range(16);
      for (int j = 0; j < total; j++) begin
        longint unit;
        int     place;
        int     role;
        if (j >= dense && (longint'(j) - dense) % 8 == 0)
          cluster = 64'h10_0000 + ((longint'(j) - dense) / 8) * step + (longint'($urandom) % (step - 64'h4000) & ~64'h3FF);
        unit = (j < dense) ? 1024 * longint'(j) : cluster + 1024 * ((longint'(j) - dense) % 8);
        unit += 256 + longint'($urandom_range(511));
        place = (j + turn) % total;
        if (place < total / 4) role = ROLE_OLD;
        else if (place < total * 7 / 10)
          role = (place % 3 == 2) ? ROLE_LATE : ((place / run) % 2 == 0) ? ROLE_OLD : ROLE_NEW;
        else role = ROLE_NEW;
        plan_unit[s].push_back(unit);
        plan_role[s].push_back(role);
      end
      spare_slot[s] = (order == 1) ? 1000 : int'(dense) + 16;
    endfunction

    function void deep_queue(int s, int role);
      int index[$];
      foreach (plan_role[s][j]) if (plan_role[s][j] == role) index.push_back(j);
      if (plan_order[s] == 1) index.reverse();
      else if (plan_order[s] == 2) index.shuffle();
      foreach (index[i]) send_list[s].push_back(plan_unit[s][index[i]]);
    endfunction

    // Spare units fill the gap between the packed units and 2**20
    function void spare_queue(int s, int count);
      for (int k = 0; k < count; k++) begin
        send_list[s].push_back(1024 * longint'(spare_slot[s]) + 256 + longint'($urandom_range(511)));
        spare_slot[s] += (plan_order[s] == 1) ? -1 : 1;
      end
    endfunction

    // One single-unit write per session in every 8 commands. Sessions with
    // nothing left are padded with unmatched commands to keep that spacing.
    task deep_send();
      bit left;
      forever begin
        left = 1'b0;
        foreach (send_list[s]) if (send_list[s].size() > 0) left = 1'b1;
        if (!left) break;
        for (int s = 0; s < 8; s++) begin
          if (send_list[s].size() > 0) begin
            longint unit;
            unit = send_list[s].pop_front();
            push_write(s, unit, unit, 1'b1);
          end else begin
            push_raw(unmatched_cmd(), -1);
          end
        end
        while (direct_q.size() > 16) @(posedge vif.clk);
      end
      wait_quiet();
    endtask

    // Adds writes until every session's granule has doubled. A batch is
    // sized so that at least one leaf stays free, because the units never
    // coalesce and a slice with no free leaf at 256 units drops writes.
    task deep_low_water(bit [7:0] mask, string where);
      bit [7:0]  waiting;
      bit [31:0] stat;
      int        level;
      waiting = mask;
      for (int round = 0; round < 10 && waiting != 0; round++) begin
        for (int s = 0; s < 8; s++) begin
          if (!waiting[s]) continue;
          read_level(s, level, stat);
          if (level >= 1) begin
            expect_true(stat[5:0] <= 6'd2,
                        $sformatf("%s: granule of session %0d at level %0d with %0d free leaves (Interface 6.2)", where, s, level, stat[5:0]));
            waiting[s] = 1'b0;
          end else if (stat[5:0] <= 6'd2) begin
            expect_true(1'b0, $sformatf("%s: session %0d has %0d free leaves and its granule is still one unit (Interface 6.2)",
                                        where, s, stat[5:0]));
            waiting[s] = 1'b0;
          end else begin
            spare_queue(s, 16 * (int'(stat[5:0]) - 3) + 8);
          end
        end
        if (waiting != 0) deep_send();
      end
      for (int s = 0; s < 8; s++)
        expect_true(!waiting[s], $sformatf("%s: free leaves of session %0d never fell to two", where, s));
    endtask

    // Level of each session after the rework steps of an idle stretch, or
    // -1 where two or fewer leaves are free and the granule may still double
    task held_levels(bit [7:0] mask);
      bit [31:0] stat;
      int        level;
      cycles(500);
      for (int s = 0; s < 8; s++) begin
        held_level[s] = -1;
        if (!mask[s]) continue;
        read_level(s, level, stat);
        if (stat[5:0] > 6'd2) held_level[s] = level;
      end
    endtask

    task pick_ready();
      case ($urandom_range(2))
        0: ready_mode = 0;
        1: begin
          ready_mode = 1;
          ready_pct = $urandom_range(40, 90);
        end
        default: ready_mode = 3;
      endcase
    endtask

    // Drains of several sessions at once, each up to its generation less
    // back. The report port is held while the requests are made, so that
    // the links of exactly these sessions compete from the start.
    task drain_group(bit [7:0] mask, bit [7:0] back, int mode = 0, bit hold = 1'b1);
      int     requested;
      longint since;
      requested = 0;
      since = cycle;
      foreach (group_rec[s]) if (mask[s]) group_rec[s] = null;
      ready_mode = hold ? 2 : mode;
      fork
        begin
          for (int s = 0; s < 8; s++) begin
            if (!mask[s]) continue;
            fork
              automatic int k = s;
              automatic bit [7:0] limit = model.ss[s].gen - back;
              begin
                drain_rec r;
                bit err;
                while (drain_busy[k]) @(posedge vif.clk);
                drain_busy[k] = 1'b1;
                drain_start(k, limit, r, err);
                requested++;
                since = cycle;
                if (r != null && !err) drain_finish(r, 20000);
                drain_busy[k] = 1'b0;
                group_rec[k] = r;
              end
            join_none
          end
          // The hold also ends when a request takes too long, so that a
          // DRAIN write that does not complete fails its own check instead
          // of stalling the group.
          while (requested < $countones(mask) && cycle - since < 200) @(posedge vif.clk);
          ready_mode = mode;
          wait fork;
        end
      join
      ready_mode = 0;
    endtask

    // Drains in random groups of two to four sessions
    task drain_groups(bit [7:0] mask, bit [7:0] back, bit random_ready);
      int order[$];
      for (int s = 0; s < 8; s++) if (mask[s]) order.push_back(s);
      order.shuffle();
      while (order.size() > 0) begin
        bit [7:0] group;
        int       size;
        group = '0;
        size = $urandom_range(2, 4);
        for (int k = 0; k < size && order.size() > 0; k++) group[order.pop_front()] = 1'b1;
        if (random_ready) begin
          pick_ready();
          drain_group(group, back, ready_mode);
        end else begin
          drain_group(group, back, 0);
        end
      end
    endtask

    // Extents of isolated single units end on a granule boundary once every
    // leaf has been reworked at that level
    function void check_rounded(drain_rec r, int level, string where);
      int shown;
      shown = 0;
      if (r == null || !r.ended || level <= 0) return;
      foreach (r.sent[i]) begin
        longint first;
        longint last;
        first = longint'(r.sent[i][35:0]);
        last = first + longint'(r.sent[i][54:36]);
        if ((last + 1) % (longint'(1) << level) != 0 && shown < 4) begin
          model.fail($sformatf("%s: session %0d extent [%0d,%0d] at granule level %0d ends inside a granule (Interface 6.2)",
                               where, r.session, first, last, level));
          shown++;
        end
      end
    endfunction

    // A fresh slice holds its first 32 extents in one leaf. A write over
    // a run of them coalesces the run, so every extent above it moves down
    // by the run length less one in the compaction. The leaf is refilled to
    // 32 above the top before the next round.
    task compaction_rounds(bit [7:0] mask, int rounds, string where);
      longint first[8][$];
      longint last[8][$];
      longint top[8];
      int     low[8];
      int     high[8];
      int     sweep;
      sweep = $urandom_range(27);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        top[s] = 64'h40_0000 + 64'h1_0000 * longint'($urandom_range(255));
        for (int k = 0; k < 32; k++) begin
          first[s].push_back(top[s]);
          last[s].push_back(top[s]);
          top[s] += 2;
        end
        for (int k = 0; k < 32; k++) send_list[s].push_back(first[s][k]);
        send_list[s].shuffle();
      end
      deep_send();
      for (int round = 0; round < rounds; round++) begin
        for (int s = 0; s < 8; s++) begin
          int shift;
          if (!mask[s]) continue;
          shift = 1 + (sweep + 7 * s + 5 * round) % 28;
          low[s] = $urandom_range(28 - shift);
          high[s] = low[s] + shift;
          push_write(s, first[s][low[s]], last[s][high[s]], 1'b1);
          push_raw(unmatched_cmd(), -1);
        end
        wait_quiet();
        for (int s = 0; s < 8; s++) begin
          if (!mask[s]) continue;
          last[s][low[s]] = last[s][high[s]];
          for (int k = high[s]; k > low[s]; k--) begin
            first[s].delete(k);
            last[s].delete(k);
          end
          if (round == rounds - 1) continue;
          while (first[s].size() < 32) begin
            first[s].push_back(top[s]);
            last[s].push_back(top[s]);
            send_list[s].push_back(top[s]);
            top[s] += 2;
          end
        end
        if (round < rounds - 1) deep_send();
      end
      drain_groups(mask, 8'd0, 1'b0);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s] || group_rec[s] == null || !group_rec[s].ended) continue;
        expect_true(group_rec[s].extents == first[s].size(),
                    $sformatf("%s: session %0d sent %0d extents after its runs were coalesced, expected %0d (Interface 6.1)",
                              where, s, group_rec[s].extents, first[s].size()));
      end
    endtask

    // Many leaves per slice over the whole unit space, a drain of the older
    // generation that leaves holes, updates into those leaves, then a full
    // drain. With full set, every granule must double first.
    task deep_traffic(bit [7:0] mask, int total, bit full, string where, int rounds = 6);
      if (rounds > 0) compaction_rounds(mask, rounds, where);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        deep_plan(s, total, full ? (s + seed) % 2 : $urandom_range(2));
      end

      // Older generation, then the newer one
      for (int s = 0; s < 8; s++) if (mask[s]) deep_queue(s, ROLE_OLD);
      deep_send();
      for (int s = 0; s < 8; s++) if (mask[s]) bump_gen(s);
      for (int s = 0; s < 8; s++) if (mask[s]) deep_queue(s, ROLE_NEW);
      deep_send();
      if (full) deep_low_water(mask, where);

      // Drain of the older generation. Its units lie apart, so the isolated
      // check replaces the model's check and the STAT reads that it needs.
      level_reads = 1'b0;
      if (full) drain_group(mask, 8'd1);
      else drain_groups(mask, 8'd1, 1'b1);
      level_reads = 1'b1;
      for (int s = 0; s < 8; s++) if (mask[s]) model.isolated_check(group_rec[s], where);

      // Updates into the leaves with holes, then the full drain
      for (int s = 0; s < 8; s++) if (mask[s]) deep_queue(s, ROLE_LATE);
      deep_send();
      if (full) begin
        held_levels(mask);
        drain_group(mask, 8'd0);
      end else begin
        drain_groups(mask, 8'd0, 1'b1);
      end
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        if (group_rec[s] != null)
          $display("%s: session %0d order %0d, level %0d, %0d extents in the full drain", where, s, plan_order[s],
                   full ? held_level[s] : -1, group_rec[s].extents);
        model.isolated_check(group_rec[s], where);
        if (full) check_rounded(group_rec[s], held_level[s], where);
        expect_true(model.pending_units(s) == 0,
                    $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
        if (full) check_empty_stat(s, where);
      end
    endtask

    // Single units four apart, written in ascending order, leave every leaf
    // but the top one with 16 extents. Units two above them then bring
    // alternate leaves to 32, so that directory entries e and e + 16 differ
    // in fill. The keys lie just above 2**28, so high fence bits are set.
    task fill_orders(bit [7:0] mask, string where);
      localparam int ROWS   = 16;
      localparam int LEAVES = 24;
      longint    base[8];
      int        count[8];
      bit [31:0] stat;
      int        level;

      // Ascending units
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        base[s] = 64'h1000_0000 + 64'h10_0000 * longint'(s);
        count[s] = ROWS * LEAVES + 1;
        for (int j = 0; j < count[s]; j++) send_list[s].push_back(base[s] + 4 * longint'(j));
      end
      deep_send();
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        read_level(s, level, stat);
        expect_true(level == 0 && stat[5:0] == 6'(32 - LEAVES),
                    $sformatf("%s: session %0d at level %0d with %0d free leaves after %0d ascending units, expected 0 and %0d (Specification 5.4)",
                              where, s, level, stat[5:0], count[s], 32 - LEAVES));
      end

      // Alternate leaves to 32, each session in its own order
      for (int s = 0; s < 8; s++) begin
        int entry[$];
        if (!mask[s]) continue;
        for (int e = 0; e < LEAVES - 1; e++) if ((e < 16) ^ e[0] ^ s[0]) entry.push_back(e);
        case (s % 3)
          1: entry.reverse();
          2: entry.shuffle();
          default: ;
        endcase
        foreach (entry[i]) begin
          for (int k = 0; k < ROWS; k++) begin
            int j;
            j = ROWS * entry[i] + ((s % 2 == 0) ? k : ROWS - 1 - k);
            send_list[s].push_back(base[s] + 4 * longint'(j) + 2);
          end
          count[s] += ROWS;
        end
      end
      deep_send();
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        read_level(s, level, stat);
        expect_true(stat[5:0] == 6'(32 - LEAVES),
                    $sformatf("%s: session %0d has %0d free leaves once its leaves were filled to 32, expected %0d (Specification 5.4)",
                              where, s, stat[5:0], 32 - LEAVES));
      end

      // Full drains, one extent a unit
      drain_groups(mask, 8'd0, 1'b0);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        expect_true(group_rec[s] != null && group_rec[s].ended && group_rec[s].extents == count[s],
                    $sformatf("%s: session %0d sent %0d extents for %0d units that neither touch nor overlap (Interface 6.1, 6.5)",
                              where, s, group_rec[s] == null ? -1 : group_rec[s].extents, count[s]));
        expect_true(model.pending_units(s) == 0,
                    $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
      end
    endtask

    // Units 64 apart stay apart at granule levels 1 to 5. They fill the
    // lowest two leaves at the older generation, and units four apart at
    // the newer one bring the slice to low water, so the granule doubles
    // and the probe leaves are reworked first. The drain up to the older
    // generation must send each probe as an extent of its own. It empties
    // the probe leaves, which holds the level for the full drain.
    task granule_probes(bit [7:0] mask, string where);
      localparam int PROBES = 32;
      localparam int FILL   = 457;
      longint    base[8];
      int        level[8];
      bit [31:0] stat;

      // Probes, then the newer generation up to low water
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        base[s] = 64'h2_0000_0000 + 64'h100_0000 * longint'(s);
        for (int k = 0; k < PROBES; k++) send_list[s].push_back(base[s] + 64 * longint'(k) + 2);
      end
      deep_send();
      for (int s = 0; s < 8; s++) if (mask[s]) bump_gen(s);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        for (int j = 0; j < FILL; j++) send_list[s].push_back(base[s] + 64 * PROBES + 4 * longint'(j));
      end
      deep_send();

      // Drain of the probes
      level_reads = 1'b0;
      drain_group(mask, 8'd1, 0, 1'b0);
      level_reads = 1'b1;
      for (int s = 0; s < 8; s++) begin
        level[s] = -1;
        if (!mask[s]) continue;
        read_level(s, level[s], stat);
        $display("%s: session %0d at level %0d with %0d free leaves after the probe drain", where, s, level[s], stat[5:0]);
        expect_true(level[s] >= 1 && level[s] <= 5 && stat[5:0] > 6'd2,
                    $sformatf("%s: session %0d at level %0d with %0d free leaves after the probe drain, expected level 1 to 5 and more than 2 free",
                              where, s, level[s], stat[5:0]));
        expect_true(group_rec[s] != null && group_rec[s].ended && group_rec[s].extents == PROBES,
                    $sformatf("%s: session %0d sent %0d extents for %0d units 64 apart (Interface 6.1)",
                              where, s, group_rec[s] == null ? -1 : group_rec[s].extents, PROBES));
        model.isolated_check(group_rec[s], where);
        model.granule_check(group_rec[s], level[s], where);
      end

      // Full drain at the held level
      drain_group(mask, 8'd0, 0, 1'b0);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        model.granule_check(group_rec[s], level[s], where);
        expect_true(model.pending_units(s) == 0,
                    $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
        check_empty_stat(s, where);
      end
    endtask

    // Units written in descending order split a leaf so that its high row
    // stays in place, and the entry inserted for that row keeps the old
    // leaf's level. Older units above them bring the slice to three free
    // leaves. Each slice then takes a drain of the older units with the
    // report port held, and after it the split that doubles the granule, so
    // that no rework step runs. One unit rewritten in every leaf, highest
    // leaf first, must leave all the leaf's extents rounded to two units.
    task rework_after_splits(bit [7:0] mask, string where);
      localparam int OLDER = 97;
      localparam int NEWER = 385;
      longint    low[8];
      longint    high[8];
      drain_rec  older_rec[8];
      bit        older_err[8];
      bit [31:0] stat;
      int        level;

      // Older units ascending in six leaves, newer ones descending below them
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        low[s] = 64'h3_0000_0000 + 64'h100_0000 * longint'(s);
        high[s] = low[s] + 64'h10_0000;
        for (int j = 0; j < OLDER; j++) send_list[s].push_back(high[s] + 4 * longint'(j));
      end
      deep_send();
      for (int s = 0; s < 8; s++) if (mask[s]) bump_gen(s);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        for (int j = NEWER - 1; j > 0; j--) send_list[s].push_back(low[s] + 4 * longint'(j));
      end
      deep_send();
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        read_level(s, level, stat);
        expect_true(level == 0 && stat[5:0] == 6'd3,
                    $sformatf("%s: session %0d at level %0d with %0d free leaves after %0d units, expected 0 and 3 (Specification 5.4)",
                              where, s, level, stat[5:0], OLDER + NEWER - 1));
      end

      // Older drains with the port held, each followed by the last split
      level_reads = 1'b0;
      ready_mode = 2;
      for (int s = 0; s < 8; s++) begin
        older_rec[s] = null;
        if (!mask[s]) continue;
        drain_busy[s] = 1'b1;
        drain_start(s, model.ss[s].gen - 8'd1, older_rec[s], older_err[s]);
        push_write(s, low[s], low[s], 1'b1);
        wait_direct_queue();
      end

      // One rewrite a leaf, from the highest leaf down
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        for (int e = NEWER / 16 - 1; e >= 0; e--) send_list[s].push_back(low[s] + 4 * longint'(16 * e + 8));
      end
      deep_send();
      ready_mode = 0;
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        if (older_rec[s] != null && !older_err[s]) drain_finish(older_rec[s], 5000);
        drain_busy[s] = 1'b0;
        model.isolated_check(older_rec[s], where);
      end
      level_reads = 1'b1;

      // Level held by the freed leaves, then the full drain
      cycles(300);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        read_level(s, level, stat);
        expect_true(level == 1 && stat[5:0] > 6'd2,
                    $sformatf("%s: session %0d at level %0d with %0d free leaves after the older drain, expected level 1 and more than 2 free",
                              where, s, level, stat[5:0]));
      end
      drain_group(mask, 8'd0, 0, 1'b0);
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        expect_true(group_rec[s] != null && group_rec[s].ended && group_rec[s].extents == NEWER,
                    $sformatf("%s: session %0d sent %0d extents for %0d units four apart at level 1 (Interface 6.1, 6.2)",
                              where, s, group_rec[s] == null ? -1 : group_rec[s].extents, NEWER));
        check_rounded(group_rec[s], 1, where);
        model.isolated_check(group_rec[s], where);
        expect_true(model.pending_units(s) == 0,
                    $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
        check_empty_stat(s, where);
      end
    endtask

    // Ascending units eight apart leave 16 extents a leaf, and every fence is
    // odd. More units bring the third highest leaf to 26 extents and the
    // second highest to 28, the last of each just below the fence above it.
    // Further units bring the slice to low water, so the granule doubles,
    // and those last units are written again before their leaves are
    // reworked. Rounded to two units they reach the fences, where the merge
    // cuts them and every other extent stays apart, and the full drain then
    // leaves the slice empty. The drain starts at once, because a rework at
    // the next level would cut the extents as well.
    task fence_rounding(bit [7:0] mask, string where);
      localparam int LEAVES = 27;
      localparam int COUNT  = 16 * LEAVES + 1;
      localparam int FILL   = 16 * (32 - LEAVES - 2);
      longint    base[8];
      bit [31:0] stat;
      int        level;

      // Ascending units
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        base[s] = 64'h5_0000_0000 + 64'h100_0000 * longint'(s);
        for (int j = 0; j < COUNT; j++) send_list[s].push_back(base[s] + 8 * longint'(j) + 1);
      end
      deep_send();

      // Two leaves to 26 and 28 extents
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        for (int k = 0; k < 2; k++) begin
          int leaf;
          leaf = LEAVES - 3 + k;
          for (int j = 0; j < 9 + 2 * k; j++) send_list[s].push_back(base[s] + 8 * longint'(16 * leaf + j) + 5);
          send_list[s].push_back(base[s] + 8 * longint'(16 * leaf + 16));
        end
      end
      deep_send();
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        read_level(s, level, stat);
        expect_true(level == 0 && stat[5:0] == 6'(32 - LEAVES),
                    $sformatf("%s: session %0d at level %0d with %0d free leaves after %0d ascending units and 22 more, expected 0 and %0d (Specification 5.4)",
                              where, s, level, stat[5:0], COUNT, 32 - LEAVES));
      end

      // Low water, then the units below the fences again
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        for (int j = COUNT; j < COUNT + FILL + 2; j++) send_list[s].push_back(base[s] + 8 * longint'(j) + 1);
        for (int leaf = LEAVES - 3; leaf < LEAVES - 1; leaf++) send_list[s].push_back(base[s] + 8 * longint'(16 * leaf + 16));
      end
      deep_send();

      // Full drain at once
      level_reads = 1'b0;
      drain_group(mask, 8'd0, 0, 1'b0);
      level_reads = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        expect_true(group_rec[s] != null && group_rec[s].ended && group_rec[s].coarse_seen,
                    $sformatf("%s: session %0d sent no coarse extent after its granule doubled (Interface 6.2)", where, s));
        expect_true(model.pending_units(s) == 0,
                    $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
        check_empty_stat(s, where);
      end
    endtask

    // The slice holds 16 older units low and 20 in the leaf above, in 17
    // regions. A drain of the older generation sends the low leaf and row 0
    // of the upper one. Newer writes across multiples of 2**19 inside the
    // upper leaf then rewrite it in every window, so the drain asks for
    // windows without updates, and the second piece of a write cut at a
    // region end waits through them. The writes start a given delay after
    // the DRAIN access. Delays a window apart put the request on either
    // piece of a write.
    task held_pieces(int s, int delay, string where);
      localparam int REGIONS = 17;
      longint    low;
      longint    high;
      drain_rec  r;
      bit        err;

      // Older units
      low = 64'h1000;
      high = 64'h1_0000_0000;
      for (int j = 0; j < 16; j++) send_list[s].push_back(low + 4 * longint'(j) + 1);
      for (int m = 0; m < REGIONS; m++) send_list[s].push_back(high + REGION * longint'(m) + 64'h100);
      for (int m = 0; m < 3; m++) send_list[s].push_back(high + REGION * longint'(m) + 64'h200);
      deep_send();
      bump_gen(s);

      // Drain of the older generation with writes across region ends
      drain_busy[s] = 1'b1;
      fork
        drain_start(s, model.ss[s].gen - 8'd1, r, err);
        begin
          wait (vif.psel && vif.penable && vif.pwrite && vif.paddr == ra(s, O_DRAIN));
          cycles(delay);
          for (int m = 1; m <= 6; m++) push_write(s, high + REGION * longint'(m) - 1, high + REGION * longint'(m), 1'b1);
        end
      join
      if (r != null && !err) drain_finish(r, 3000);
      drain_busy[s] = 1'b0;
      model.isolated_check(r, where);
      expect_true(r != null && r.ended && r.extents == 36,
                  $sformatf("%s: session %0d sent %0d extents of the older generation, expected 36 (Interface 6.5)",
                            where, s, r == null ? -1 : r.extents));

      // Full drain
      wait_quiet();
      drain(s, model.ss[s].gen, r);
      expect_true(model.pending_units(s) == 0,
                  $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
      check_empty_stat(s, where);
    endtask

    // ========================================================================
    // Small checks
    // ========================================================================

    function void expect_true(bit condition, string what);
      model.now = $realtime;
      if (!condition) model.fail(what);
    endfunction

    task check_stat(int s, bit mark, bit [7:0] mark_gen, string where, input bit [7:0] mark_hi = mark_gen);
      bit [31:0] stat;
      int level;
      read_level(s, level, stat);
      expect_true(stat[16] == mark, $sformatf("%s: STAT.mark of session %0d is %0d, expected %0d (Interface 6.4)", where, s, stat[16], mark));
      if (mark)
        expect_true(gen_le(mark_gen, stat[31:24]) && gen_le(stat[31:24], mark_hi),
                    $sformatf("%s: STAT mark generation of session %0d is %0d, expected %0d..%0d (Interface 6.4)",
                              where, s, stat[31:24], mark_gen, mark_hi));
    endtask

    task check_empty_stat(int s, string where);
      bit [31:0] stat;
      int level;
      drain_rec r;
      read_level(s, level, stat);
      expect_true(stat[11:8] == 0, $sformatf("%s: granule level of empty session %0d is %0d (Interface 6.2)", where, s, stat[11:8]));
      expect_true(stat[5:0] == 6'd32, $sformatf("%s: free leaves of empty session %0d is %0d, reset value 32 (Interface 4.2)", where, s, stat[5:0]));
      if (stat[11:8] != 0 || stat[5:0] != 6'd32) begin
        drain(s, model.ss[s].gen, r);
        read_level(s, level, stat);
        $display("%s: a second drain sent %0d extents; STAT then reads %08h", where, r == null ? -1 : r.extents, stat);
      end
    endtask


    // UPDATES cleared while the session's queue is empty
    task clear_updates(int s);
      wr(ra(s, O_UPDATES), 32'd0);
      upd_base[s] = model.ss[s].tracked;
    endtask

    // BUSY / UPDATES over a stretch that ends with an empty queue

    task read_interval(int s, output real ratio, output longint updates, output longint busy);
      bit [31:0] b;
      bit [31:0] u;
      rd(ra(s, O_BUSY), b);
      rd(ra(s, O_UPDATES), u);
      busy = b;
      updates = u;
      ratio = (u == 0) ? 0.0 : real'(b) / real'(u);
    endtask

    // ========================================================================
    // Test: workload (+test=workload)
    // ========================================================================

    // Sessions 0 to 3 hold their queues near a target at one update per
    // slot; sessions 4 to 7 write paced ranges, session 7 across 2**19.
    task test_workload();
      real ratio;
      real worst;
      longint updates;
      longint busy;
      bit [31:0] data;
      int dirty;
      watchdog_cycles = 30000;
      setup_all(8'd1);
      read_width();

      // Warm-up. Single units at granule level 0 are never merged in pieces.
      for (int s = 0; s < 4; s++) flow_hard(s, 6.0, 64'h1000 + 64'h10000 * s, 1024);
      for (int s = 4; s < 8; s++) flow_paced(s, 22 + 4 * s, 64'h10000 * s, 8192, 16);
      flow[7].base = REGION - 4096;
      fill_pct = 100;
      traffic = 1'b1;
      cycles(1000);

      // Measured stretch
      for (int s = 0; s < 4; s++) wr(ra(s, O_UPDATES), 32'd0);
      fork
        begin
          cycles(1500);
          drain_sessions(8'b0011_0000);
        end
        begin
          cycles(3000);
          for (int s = 0; s < 8; s++) bump_gen(s);
        end
        begin
          drain_rec r6;
          drain_rec r7;
          cycles(4500);
          fork
            drain(6, model.ss[6].gen - 8'd1, r6);
            drain(7, model.ss[7].gen - 8'd1, r7);
          join
        end
        begin
          drain_rec r1;
          cycles(5500);
          drain(1, model.ss[1].gen - 8'd1, r1);
        end
        begin
          for (int k = 0; k < 8; k++) begin
            cycles(1000);
            for (int s = 0; s < 4; s++) flow[s].target = 5.0 + real'($urandom_range(3));
          end
        end
      join

      // Interval of the sessions driven hardest, with their queues run empty
      for (int s = 0; s < 4; s++) flow[s].mode = 0;
      cycles(200);
      worst = 0.0;
      for (int s = 0; s < 4; s++) begin
        read_interval(s, ratio, updates, busy);
        $display("session %0d: BUSY %0d UPDATES %0d ratio %0.3f", s, busy, updates, ratio);
        expect_true(updates > 1000, $sformatf("session %0d took only %0d updates in the measured stretch", s, updates));
        if (ratio > worst) worst = ratio;
      end
      rd(ra(0, O_CTRL), data);

      // Drains of all sessions, then many leaves in every slice
      stop_traffic(100);
      drain_groups(8'hFF, 8'd0, 1'b0);
      deep_traffic(8'hFF, 48, 1'b0, "deep workload", 4);
      dirty = 0;
      foreach (model.ss[s]) dirty += model.ss[s].dirty;
      expect_true(dirty == 0, $sformatf("%0d DIRTY acknowledges in the workload", dirty));
      $display("workload: %0d commands, %0d beats, %0d with two lanes, %0d complete drain checks, %0d run checks, %0d skipped",
               accepted, model.beats, model.two_lane_beats, model.full_checks, model.run_checks, model.skipped_checks);
      $display("FIGURE update_interval_cycles %0.2f", worst);
      $display("FIGURE merge_width %0d", data[23:16]);
      $display("FIGURE ack_latency_max_cycles %0d", model.lat_max);
    endtask

    // ========================================================================
    // Test: acknowledge order, latency and session match (+test=ack)
    // ========================================================================

    task test_ack();
      drain_rec r;
      bit [31:0] shared;
      int s4;
      int s5;
      int dirty4;
      int dirty5;
      watchdog_cycles = 20000;
      setup_all(8'd0);
      read_width();

      // Random mix, busy and then sparse
      for (int s = 0; s < 8; s++) flow_paced(s, 10 + 5 * s, 64'h4000 * s, 4096, 8);
      fill_pct = 100;
      traffic = 1'b1;
      cycles(1200);
      fill_pct = 30;
      cycles(600);
      stop_traffic();

      // Matched commands followed by unmatched ones, then single unmatched ones
      for (int k = 0; k < 20; k++) begin
        push_write(k % 8, 64'h3_0000 + k, 64'h3_0000 + k);
        repeat ($urandom_range(0, 12)) push_raw(unmatched_cmd(), -1);
      end
      wait_quiet();
      for (int k = 0; k < 30; k++) begin
        push_raw(unmatched_cmd(), -1);
        wait_direct_queue();
        cycles($urandom_range(0, 3));
      end
      wait_quiet();
      drain_groups(8'hFF, 8'd0, 1'b0);

      // Two sessions with one namespace ID: the lower takes every write
      shared = model.ss[2].nsid;
      set_nsid(5, shared);
      for (int k = 0; k < 30; k++) paced_write(2, 64'h5000 + 3 * k, 64'h5000 + 3 * k + (k % 2));
      wait_quiet();
      expect_true(model.pending_units(5) == 0, "session 5 recorded writes of a namespace ID that session 2 holds (Interface 5.1)");
      drain(5, model.ss[5].gen, r);
      expect_true(r != null && r.extents == 0, "session 5 reported extents for writes that session 2 took (Interface 5.1)");
      drain(2, model.ss[2].gen, r);
      expect_true(r != null && r.extents == 30, "session 2 did not report its 30 writes");
      set_ctrl(2, 1'b0, model.ss[2].lba4k);
      for (int k = 0; k < 20; k++) paced_write(5, 64'h6000 + 4 * k, 64'h6000 + 4 * k + 1);
      wait_quiet();
      drain(5, model.ss[5].gen, r);
      expect_true(r != null && r.extents == 20, "session 5 did not take the writes after session 2 was disabled (Interface 5.1)");
      set_nsid(2, pick_nsid(2) ^ 32'h0000_8000);
      set_ctrl(2, 1'b1, model.ss[2].lba4k);
      set_nsid(5, pick_nsid(5) ^ 32'h0000_4000);

      // Unit conversion with both LBA sizes
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 40; k++) begin
          bit [63:0] slba;
          bit [15:0] nlb;
          slba = 64'h2_0000 + 64'($urandom_range(4000));
          nlb = 16'($urandom_range(k % 5 == 0 ? 300 : 20));
          paced_raw(make_cmd(model.ss[s].nsid, slba, nlb), s);
        end
        wait_quiet();
        drain(s, model.ss[s].gen, r);
      end

      // Ends of the tracked space
      s4 = model.ss[0].lba4k ? 0 : 1;
      s5 = 1 - s4;
      dirty4 = model.ss[s4].dirty;
      dirty5 = model.ss[s5].dirty;
      paced_raw(make_cmd(model.ss[s4].nsid, 64'(LAST_UNIT), 16'd0), s4);
      paced_raw(make_cmd(model.ss[s4].nsid, 64'(LAST_UNIT) - 64'd9, 16'd5), s4);
      paced_raw(make_cmd(model.ss[s5].nsid, 64'(LAST_UNIT) * 8 + 64'd3, 16'd4), s5);
      wait_quiet();
      expect_true(model.ss[s4].dirty == dirty4 && model.ss[s5].dirty == dirty5,
                  "write within the tracked space acknowledged DIRTY (Interface 5.1)");
      drain(s4, model.ss[s4].gen, r);
      expect_true(r != null && r.extents == 2, "writes at the top of the tracked space not reported as two extents");
      drain(s5, model.ss[s5].gen, r);
      paced_raw(make_cmd(model.ss[s4].nsid, 64'(LAST_UNIT), 16'd1), s4);
      paced_raw(make_cmd(model.ss[s4].nsid, 64'hFFFF_FFFF_FFFF_FFFF, 16'd1), s4);
      paced_raw(make_cmd(model.ss[s5].nsid, (64'(LAST_UNIT) + 64'd1) * 8, 16'd0), s5);
      paced_raw(make_cmd(model.ss[s5].nsid, 64'hFFFF_FFFF_FFFF_FFF0, 16'hFFFF), s5);
      wait_quiet();
      expect_true(model.ss[s4].dirty == dirty4 + 2 && model.ss[s5].dirty == dirty5 + 2,
                  "writes beyond the tracked space not acknowledged DIRTY (Interface 5.1)");
      check_stat(s4, 1'b1, model.ss[s4].gen, "beyond the tracked space");
      drain(s4, model.ss[s4].gen, r);
      expect_true(r != null && r.wn_seen, "mark raised by a write beyond the tracked space gave no whole-namespace extent (Interface 6.4)");
      drain(s5, model.ss[s5].gen, r);
      expect_true(r != null && r.wn_seen, "mark raised by a write beyond the tracked space gave no whole-namespace extent (Interface 6.4)");
      check_stat(s4, 1'b0, 8'd0, "after the whole-namespace drain");

      // Writes across multiples of 2**19
      for (int k = 1; k < 4; k++) paced_write(3, REGION * k - 5 - k, REGION * k + 4 + k);
      paced_write(4, REGION * 5 - 3000, REGION * 5 + 3000);
      wait_quiet();
      drain(3, model.ss[3].gen, r);
      expect_true(r != null && r.extents == 6, "writes across multiples of 2**19 not split into two extents each (Interface 6.1)");
      drain(4, model.ss[4].gen, r);

      // Setup changes with traffic on the other sessions
      for (int s = 0; s < 8; s++) flow_paced(s, 12 + 3 * s, 64'h4000 * s, 4096, 4);
      fill_pct = 80;
      traffic = 1'b1;
      cycles(200);
      set_nsid(6, pick_nsid(6) ^ 32'h0000_2000);
      cycles(200);
      set_ctrl(1, 1'b1, !model.ss[1].lba4k);
      cycles(200);
      set_ctrl(7, 1'b0, model.ss[7].lba4k);
      cycles(200);
      for (int s = 0; s < 8; s++) bump_gen(s);
      cycles(300);
      set_ctrl(7, 1'b1, model.ss[7].lba4k);
      cycles(300);
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);
    endtask

    // ========================================================================
    // Test: registers and PSLVERR (+test=regs)
    // ========================================================================

    task test_regs();
      bit [31:0] data;
      bit [31:0] value;
      bit err;
      drain_rec r;
      drain_rec r2;
      bit [11:0] unlisted[$];
      int full;
      int tracked_start;
      watchdog_cycles = 24000;

      // Reset values, every register of three sessions and the slice registers of others
      for (int k = 0; k < 4; k++) reg_read(A_ID | 12'(k), data, err);
      rd(A_STATUS, data);
      expect_true(data == 32'h0000_0001, $sformatf("STATUS after reset reads %08h (Interface 4.2)", data));
      read_width();
      full = 1 + $urandom_range(5);
      for (int s = 0; s < 8; s++) begin
        rd(ra(s, O_CTRL), data);
        expect_true(data == {8'd0, 8'(merge_width), 16'd0}, $sformatf("CTRL of session %0d after reset reads %08h (Interface 4.2)", s, data));
        rd(ra(s, O_STAT), data);
        expect_true(data == 32'd32, $sformatf("STAT of session %0d after reset reads %08h, expected 00000020 (Interface 4.2)", s, data));
        if (s != 0 && s != 7 && s != full) continue;
        rd(ra(s, O_NSID), data);
        expect_true(data == 0, $sformatf("NSID of session %0d after reset reads %08h", s, data));
        rd(ra(s, O_GEN), data);
        expect_true(data == 0, $sformatf("GEN of session %0d after reset reads %08h", s, data));
        rd(ra(s, O_DRAIN), data);
        expect_true(data == 0, $sformatf("DRAIN of session %0d after reset reads %08h", s, data));
        rd(ra(s, O_UPDATES), data);
        expect_true(data == 0, $sformatf("UPDATES of session %0d after reset reads %08h", s, data));
        rd(ra(s, O_BUSY), data);
        expect_true(data == 0, $sformatf("BUSY of session %0d after reset reads %08h", s, data));
      end

      // Write and read back, with paddr[1:0] ignored
      for (int s = 0; s < 8; s += 2) begin
        value = $urandom;
        reg_write(ra(s, O_NSID) | 12'($urandom_range(3)), value, err);
        model.set_nsid(s, value);
        set_gen(s, 8'($urandom), err);
      end
      for (int s = 0; s < 8; s += 2) begin
        rd(ra(s, O_NSID) | 12'($urandom_range(3)), data);
        rd(ra(s, O_GEN), data);
      end
      reg_write(ra(2, O_GEN), 32'hFFFF_FF00 | 32'(model.ss[2].gen), err);
      rd(ra(2, O_GEN), data);
      reg_write(ra(3, O_CTRL), 32'hFFFF_FFFE, err);
      model.set_lba4k(3, 1'b1);
      rd(ra(3, O_CTRL), data);
      reg_write(ra(3, O_CTRL), 32'h0000_0000, err);
      model.set_lba4k(3, 1'b0);
      rd(ra(3, O_CTRL), data);
      reg_write(ra(4, O_STAT), 32'hFFFF_FFFF, err);
      rd(ra(4, O_STAT), data);
      expect_true(data == 32'd32, $sformatf("write to read-only STAT changed it to %08h (Interface 4.1)", data));

      // Unlisted addresses
      unlisted = '{12'h008, 12'h114, 12'h1F4, 12'h200, 12'hFFC};
      unlisted.push_back(12'h010 + 12'($urandom_range(60) * 4));
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], $urandom, err);
        reg_read(unlisted[i], data, err);
      end
      rd(ra(7, O_NSID), data);
      rd(ra(0, O_NSID), data);

      // Enable, disable and re-enable during the clearing
      setup_sessions(8'b0000_0111, 8'd1, 32'd0);
      for (int k = 0; k < 60; k++) paced_write(0, 64'h100 + 3 * k, 64'h100 + 3 * k);
      wait_quiet();
      quiesce(0);
      reg_write(ra(0, O_CTRL), 32'h0, err);
      model.set_enable(0, 1'b0);
      cleared[0] = 1'b1;
      reg_write(ra(0, O_CTRL), 32'h1, err);
      model.set_enable(0, 1'b1);
      rd(ra(0, O_CTRL), data);
      expect_true(data[0] == 1'b1, "CTRL.enable written during the clearing not kept (Interface 6.6)");
      settle_session(0);
      drain(0, model.ss[0].gen, r);
      expect_true(r != null && r.extents == 0 && !r.wn_seen, "extents written before a disable came back after re-enable (Interface 6.6)");

      // UPDATES and BUSY
      wr(ra(1, O_UPDATES), 32'd0);
      tracked_start = model.ss[1].tracked;
      for (int k = 0; k < 40; k++) paced_write(1, 64'h200 + 2 * k, 64'h200 + 2 * k);
      wait_quiet();
      rd(ra(1, O_UPDATES), data);
      expect_true(data == 32'(model.ss[1].tracked - tracked_start),
                  $sformatf("UPDATES of session 1 reads %0d after %0d TRACKED writes (Interface 4.2)", data, model.ss[1].tracked - tracked_start));
      rd(ra(1, O_BUSY), data);
      expect_true(data >= 32'd1, "BUSY of session 1 stayed zero with updates queued (Interface 4.2)");
      wr(ra(1, O_BUSY), 32'h1234);
      rd(ra(1, O_UPDATES), data);
      expect_true(data == 0, "write to BUSY did not clear UPDATES (Interface 4.2)");
      rd(ra(1, O_BUSY), data);
      expect_true(data == 0, "write to BUSY did not clear BUSY (Interface 4.2)");
      for (int k = 0; k < 10; k++) paced_write(1, 64'h800 + 2 * k, 64'h800 + 2 * k);
      wait_quiet();
      wr(ra(1, O_UPDATES), 32'h55);
      rd(ra(1, O_UPDATES), data);
      expect_true(data == 0, "write to UPDATES did not clear UPDATES (Interface 4.2)");
      rd(ra(1, O_BUSY), data);
      expect_true(data == 0, "write to UPDATES did not clear BUSY (Interface 4.2)");
      drain(1, model.ss[1].gen, r);

      // DRAIN of a session that is not active
      begin
        bit aborted;
        real tb;
        real te;
        r = model.drain_prepare(6, 8'd9, -1, $realtime);
        apb_access(1'b1, ra(6, O_DRAIN), 32'd9, data, err, aborted, tb, te);
        model.now = $realtime;
        model.drain_complete(6, r, err, clk_err_rule(tb, te), tb, te);
      end
      rd(ra(6, O_DRAIN), data);
      expect_true(data[7:0] == 8'd0, "failed DRAIN write changed the last tag (Interface 4.3)");

      // DRAIN while that drain is active
      for (int k = 0; k < 100; k++) paced_write(2, 64'h1000 + 2 * k, 64'h1000 + 2 * k);
      wait_quiet();
      ready_mode = 2;
      drain_busy[2] = 1'b1;
      drain_start(2, model.ss[2].gen, r, err);
      cycles(150);
      rd(ra(2, O_DRAIN), data);
      expect_true(data[8] == 1'b1, "DRAIN bit 8 low while the stalled drain still holds extents in the slice (Interface 4.2)");
      rd(A_STATUS, data);
      expect_true(data[10] == 1'b1, "STATUS drain bit of session 2 low during its drain (Interface 4.2)");
      drain_start(2, model.ss[2].gen + 8'd1, r2, err);
      expect_true(err, "second DRAIN write to session 2 during its drain completed without PSLVERR (Interface 4.3)");
      rd(ra(2, O_DRAIN), data);
      expect_true(data[7:0] == model.ss[2].gen, "DRAIN write that failed changed the last tag (Interface 4.3)");
      ready_mode = 0;
      drain_finish(r, 5000);
      drain_busy[2] = 1'b0;
      cycles(100);
      rd(A_STATUS, data);
      rd(ra(2, O_DRAIN), data);
      expect_true(data[8] == 1'b0, "DRAIN bit 8 still set after the drain ended (Interface 4.2)");

      counts_every_session();

      // Setup written while commands flow
      value = fresh_nsid(3);
      write_in_flight(3, 1'b0, value, 64'h20_0000, "NSID of session 3 in flight");
      write_in_flight(3, 1'b1, {30'd0, !model.ss[3].lba4k, 1'b1}, 64'h21_0000, "lba_4k of session 3 in flight");
      write_in_flight(6, 1'b1, {30'd0, !model.ss[6].lba4k, 1'b1}, 64'h22_0000, "lba_4k of session 6 in flight");
      value = fresh_nsid(6);
      write_in_flight(6, 1'b0, value, 64'h23_0000, "NSID of session 6 in flight");

      // Register access during a clk domain reset
      #(period * 0.37);
      vif.rst_n = 1'b0;
      cycles(10);
      reg_read(ra(0, O_GEN), data, err);
      expect_true(err, "GEN read during rst_n completed without PSLVERR (Interface 4.3)");
      value = model.ss[0].nsid;
      reg_write(ra(0, O_NSID), 32'hDEAD_BEEF, err);
      expect_true(err, "NSID write during rst_n completed without PSLVERR (Interface 4.3)");
      reg_read(A_ID, data, err);
      reg_read(A_STATUS, data, err);
      expect_true(!err && data[0] == 1'b0, "STATUS bit 0 set while rst_n is low (Interface 4.2)");
      reg_read(12'h0FC, data, err);
      cycles(20);
      #(period * 0.21);
      vif.rst_n = 1'b1;
      cycles(100);
      rd(ra(0, O_NSID), data);
      expect_true(data == value, "NSID write that failed during rst_n changed the register (Interface 4.3)");
      rd(A_STATUS, data);
      expect_true(data[0] == 1'b1, "STATUS bit 0 low after the clk domain left reset (Interface 4.2)");
      stop_traffic();
      drain_sessions(8'b0000_0111);
    endtask

    // GEN, UPDATES and BUSY of every slice. Each session takes its own
    // number of writes, and the clear alternates between the two counters.
    task counts_every_session();
      bit [31:0] data;
      int        count[8];
      model.unsettle(3);
      model.unsettle(4);
      model.unsettle(5);
      model.unsettle(6);
      model.unsettle(7);
      cycles(14);
      for (int s = 3; s < 8; s++) setup_session(s, pick_nsid(s), s % 2 == 0, 8'(16 * s + 3), 1'b1);
      for (int s = 0; s < 8; s++) for (int k = 0; k < 3; k++) send_list[s].push_back(64'h3000 + 4 * longint'(k));
      deep_send();
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 8; s++) begin
          int offset;
          offset = ((s + round) % 2 == 0) ? O_UPDATES : O_BUSY;
          wr(ra(s, offset), $urandom);
          count[s] = (round == 0) ? 3 + 2 * s : 18 - 2 * s;
          for (int k = 0; k < count[s]; k++) send_list[s].push_back(64'h4000 + 64'h100 * round + 4 * longint'(k));
        end
        deep_send();
        for (int s = 0; s < 8; s++) begin
          rd(ra(s, O_UPDATES), data);
          expect_true(data == 32'(count[s]), $sformatf("UPDATES of session %0d reads %0d after a clear and %0d TRACKED writes (Interface 4.2)",
                                                      s, data, count[s]));
        end
      end
    endtask

    // ========================================================================
    // Setup written while commands flow (Interface 7)
    // ========================================================================

    function bit [31:0] fresh_nsid(int s);
      bit [31:0] value;
      value = pick_nsid(s) ^ 32'($urandom_range(1, 255) << 8);
      while (model.owner(value) != -1) value = pick_nsid(s) ^ 32'($urandom_range(1, 255) << 8);
      return value;
    endfunction

    function string phase_name(int phase);
      case (phase)
        0:       return "matched before the write began";
        1:       return "accepted after the write completed";
        default: return "taken during the write";
      endcase
    endfunction

    task watch_probe();
      while (probe_on) begin
        @(posedge vif.clk);
        if (vif.cmd_valid && vif.cmd_ready) begin
          probe_time[vif.cmd_data[127:112]] = $realtime;
          probe_data[vif.cmd_data[127:112]] = vif.cmd_data;
        end
        if (vif.ack_valid) begin
          probe_status[vif.ack_tag] = vif.ack_status;
          probe_ack_time[vif.ack_tag] = $realtime - period;
        end
      end
    endtask

    function bit in_report(drain_rec r, longint u);
      foreach (r.sent[i]) begin
        if (u >= longint'(r.sent[i][35:0]) && u <= longint'(r.sent[i][35:0]) + longint'(r.sent[i][54:36])) return 1'b1;
      end
      return 1'b0;
    endfunction

    // An NSID or CTRL write of an enabled session while its commands flow,
    // one single-LBA write every half window for an NSID write, alternating
    // the old and the new namespace ID, and one every window for a CTRL write
    // that flips lba_4k. A command matched before the write began must take
    // the old entry and one accepted after the write completed the new one,
    // and between the two either applies. The model leaves the commands of
    // this span alone, and the drain that follows shows each TRACKED write
    // at the unit of the LBA size that it was converted with.
    task write_in_flight(int s, bit ctrl, bit [31:0] value, longint base, string where);
      bit [31:0] old_nsid;
      bit [31:0] new_nsid;
      bit        old_lba4k;
      bit        new_lba4k;
      bit [31:0] rdata;
      bit        err;
      bit        aborted;
      real       t_begin;
      real       t_end;
      real       loose_before;
      int        count[2][2];
      drain_rec  r;

      old_nsid  = model.ss[s].nsid;
      old_lba4k = model.ss[s].lba4k;
      new_nsid  = ctrl ? old_nsid : value;
      new_lba4k = ctrl ? value[1] : old_lba4k;
      wait_quiet();
      probe_time.delete();
      probe_data.delete();
      probe_status.delete();
      probe_on = 1'b1;
      fork
        watch_probe();
      join_none

      fork
        begin
          cycles(40);
          loose_before = model.loose_until;
          model.loose_until = 1.0e30;
          apb_access(1'b1, ra(s, ctrl ? O_CTRL : O_NSID), value, rdata, err, aborted, t_begin, t_end);
          model.now = $realtime;
          model.loose_until = (loose_before > $realtime + 2.0 * period) ? loose_before : $realtime + 2.0 * period;
          expect_true(!err && !aborted, $sformatf("%s: the write ended with PSLVERR (Interface 4.3)", where));
          model.set_nsid(s, new_nsid);
          model.set_lba4k(s, new_lba4k);
        end
        for (int k = 0; k < (ctrl ? 36 : 64); k++) begin
          push_raw(make_cmd((!ctrl && k % 2 == 1) ? new_nsid : old_nsid, 64'(base + k) * 8, 16'd0), s);
          cycles(ctrl ? window : window / 2);
        end
      join
      wait_direct();
      cycles(20);
      probe_on = 1'b0;

      // Outcome of each command at the acknowledge port
      foreach (probe_time[tag]) begin
        bit [127:0] d;
        int         phase;
        d = probe_data[tag];
        phase = (probe_time[tag] + period < t_begin) ? 0 : (probe_time[tag] > t_end) ? 1 : 2;
        if (!probe_status.exists(tag)) continue;
        if (probe_status[tag] == TRACKED) begin
          model.ss[s].written.add(longint'(d[95:32] >> 3), longint'(d[95:32] >> 3));
          model.ss[s].written.add(longint'(d[95:32]), longint'(d[95:32]));
        end
        if (probe_status[tag] == DIRTY) model.raise_mark(s, model.ss[s].gen, model.ss[s].gen);
        if (phase == 2) continue;
        count[phase][d[31:0] == new_nsid]++;
        if (ctrl) continue;
        if (d[31:0] == (phase == 0 ? old_nsid : new_nsid))
          expect_true(probe_status[tag] != UNTRACKED,
                      $sformatf("%s: tag %04h nsid %08h %s did not match session %0d (Interface 5.1, 7)",
                                where, tag, d[31:0], phase_name(phase), s));
        else
          expect_true(probe_status[tag] == UNTRACKED,
                      $sformatf("%s: tag %04h nsid %08h %s matched a session (Interface 5.1, 7)",
                                where, tag, d[31:0], phase_name(phase)));
      end
      expect_true(ctrl ? count[0][1] > 0 && count[1][1] > 0
                       : count[0][0] > 0 && count[0][1] > 0 && count[1][0] > 0 && count[1][1] > 0,
                  $sformatf("%s: no command on one side of the write", where));

      // Units of the TRACKED writes in the drain
      drain(s, model.ss[s].gen, r);
      if (r == null || !r.ended) begin
        expect_true(1'b0, $sformatf("%s: the drain did not end", where));
        return;
      end
      foreach (probe_time[tag]) begin
        bit [127:0] d;
        int         phase;
        bit         as_4k;
        bit         as_512;
        bit         lba4k;
        if (!probe_status.exists(tag) || probe_status[tag] != TRACKED) continue;
        d = probe_data[tag];
        phase = (probe_time[tag] + period < t_begin) ? 0 : (probe_time[tag] > t_end) ? 1 : 2;
        as_4k = in_report(r, longint'(d[95:32]));
        as_512 = in_report(r, longint'(d[95:32] >> 3));
        lba4k = (phase == 1) ? new_lba4k : old_lba4k;
        if (phase == 2 && old_lba4k != new_lba4k)
          expect_true(as_4k != as_512,
                      $sformatf("%s: tag %04h slba %0d %s reported at the units of both LBA sizes or of neither (Interface 5.1, 7)",
                                where, tag, d[95:32], phase_name(phase)));
        else
          expect_true(lba4k ? as_4k && !as_512 : as_512 && !as_4k,
                      $sformatf("%s: tag %04h slba %0d %s not reported at its unit with lba_4k %0d alone (Interface 5.1, 7)",
                                where, tag, d[95:32], phase_name(phase), lba4k));
      end
    endtask

    // ========================================================================
    // Test: drains, R1, R4, R6, cases (b) and (d) (+test=drain)
    // ========================================================================

    task test_drain();
      drain_rec r;
      drain_rec ra1;
      drain_rec ra2;
      bit [7:0] g;
      bit err;
      watchdog_cycles = 72000;
      setup_all(8'd2);
      read_width();

      // (d) Drain that finds nothing
      drain(0, model.ss[0].gen, r);
      expect_true(r != null && r.ended && r.extents == 0 && !r.wn_seen, "empty drain sent more than its end marker (Interface 6.5)");

      // Pieces held while a drain asks for windows without updates
      held_pieces(0, 64, "held pieces");
      held_pieces(0, 70, "held pieces");

      // R6: two drains interleaved on the report port
      for (int k = 0; k < 80; k++) begin
        push_write(1, 64'h100 + 3 * k, 64'h100 + 3 * k, 1'b1);
        push_write(2, 64'h200 + 5 * k, 64'h201 + 5 * k, 1'b1);
        wait_direct_queue();
        cycles(window);
      end
      wait_quiet();
      begin
        int mixed;
        mixed = model.mixed_beats;

        // The port is held until both DRAIN writes have completed. With the
        // port open, drain 1 ends before the first beat of drain 2 arrives.
        drain_group(8'b0000_0110, 8'd0);
        ra1 = group_rec[1];
        ra2 = group_rec[2];
        expect_true(ra1 != null && ra1.extents == 80 && ra2 != null && ra2.extents == 80,
                    "interleaved drains did not report 80 extents each");
        if (ra1 != null && ra2 != null)
          expect_true(ra1.first_cycle < ra2.ended_cycle && ra2.first_cycle < ra1.ended_cycle,
                      "R6: the two drains did not overlap on the report port");
        $display("R6: %0d beats carried both sessions", model.mixed_beats - mixed);
      end

      // Three drains under random rpt_tready
      for (int k = 0; k < 60; k++) begin
        push_write(3, 64'h300 + 3 * k, 64'h300 + 3 * k, 1'b1);
        push_write(4, 64'h300 + 3 * k, 64'h300 + 3 * k, 1'b1);
        push_write(5, 64'h300 + 7 * k, 64'h301 + 7 * k, 1'b1);
        wait_direct_queue();
        cycles(window);
      end
      wait_quiet();
      ready_mode = 1;
      ready_pct = 40;
      drain_sessions(8'b0011_1000);
      ready_mode = 0;

      // R4: acknowledged writes queued behind a busy slice, then a drain
      for (int k = 0; k < 12; k++) push_write(3, 64'h4000 + 4 * k, 64'h4000 + 4 * k, 1'b1);
      wait_direct();
      drain(3, model.ss[3].gen, r);
      expect_true(r != null && r.extents == 12, $sformatf("R4: drain after queued writes reported %0d of 12 extents (Interface 6.5)",
                                                          r == null ? -1 : r.extents));

      // R1: queue overflow at G, bump to G+1, drain up to G, then up to G+1
      g = model.ss[4].gen;
      for (int k = 0; k < 20; k++) paced_write(4, 64'h8000 + 4 * k, 64'h8000 + 4 * k);
      wait_quiet();
      for (int k = 0; k < 40; k++) push_write(4, 64'h9000 + 2 * k, 64'h9000 + 2 * k);
      wait_quiet();
      expect_true(model.ss[4].dirty > 0, "40 writes in 40 cycles to one session gave no DIRTY acknowledge (Interface 5.2)");
      check_stat(4, 1'b1, g, "R1 after the overflow");
      set_gen(4, g + 8'd1, err);
      for (int k = 0; k < 30; k++) paced_write(4, 64'hC000 + 4 * k, 64'hC000 + 4 * k);
      wait_quiet();
      drain(4, g, r);
      expect_true(r != null && r.wn_seen, "R1: drain up to G did not send the whole-namespace extent (Interface 6.5)");
      check_stat(4, 1'b0, 8'd0, "R1 after the drain up to G");
      drain(4, g + 8'd1, r);
      expect_true(r != null && !r.wn_seen && r.extents >= 30, "R1: drain up to G+1 did not report the writes of G+1 (Interface 6.5)");

      // Deferral: a write that abuts a newer one waits for it
      g = model.ss[7].gen;
      paced_write(7, 64'h100, 64'h101);
      paced_write(7, 64'h200, 64'h200);
      wait_quiet();
      set_gen(7, g + 8'd1, err);
      paced_write(7, 64'h102, 64'h102);
      paced_write(7, 64'h300, 64'h300);
      wait_quiet();
      drain(7, g, r);
      expect_true(r != null && r.extents == 1, "drain up to an older generation sent other than the one unshared extent (Interface 6.5)");
      drain(7, g + 8'd1, r);
      expect_true(r != null && r.extents == 2, "drain up to the newer generation did not send the deferred extents (Interface 6.5)");

      // (b) Disable, then re-enable with a new namespace ID and generation 0
      set_gen(5, 8'd7, err);
      for (int k = 0; k < 20; k++) paced_write(5, 64'h1000 + 2 * k, 64'h1000 + 2 * k);
      paced_write(5, 64'h2000, 64'h2010);
      wait_quiet();
      set_ctrl(5, 1'b0, model.ss[5].lba4k);
      set_nsid(5, pick_nsid(5) ^ 32'h0000_0100);
      set_gen(5, 8'd0, err);
      set_ctrl(5, 1'b1, model.ss[5].lba4k);
      paced_write(5, 64'h1005, 64'h1005);
      paced_write(5, 64'h2008, 64'h2008);
      wait_quiet();
      drain(5, 8'd0, r);
      expect_true(r != null && r.extents == 2, "(b) drain up to 0 after re-enable did not report exactly the two new writes (Interface 6.6)");

      // Disable during a stalled drain
      for (int k = 0; k < 100; k++) paced_write(6, 64'h3000 + 2 * k, 64'h3000 + 2 * k);
      wait_quiet();
      ready_mode = 2;
      drain_busy[6] = 1'b1;
      drain_start(6, model.ss[6].gen, r, err);
      cycles(100);
      fork
        set_ctrl(6, 1'b0, model.ss[6].lba4k);
        begin
          cycles(100);
          ready_mode = 3;
        end
      join
      drain_finish(r, 5000);
      drain_busy[6] = 1'b0;
      expect_true(r.ended, "drain of a disabled session did not end with its end marker (Interface 6.6)");
      ready_mode = 0;
      set_ctrl(6, 1'b1, model.ss[6].lba4k);
      drain(6, model.ss[6].gen, r);
      expect_true(r != null && r.extents == 0, "extents of a disabled session came back after re-enable (Interface 6.6)");

      // Mixed traffic with drains up to older generations
      for (int s = 0; s < 8; s++) flow_paced(s, 16 + 2 * s, 64'h2_0000 + 64'h1000 * s, 2048, 6);
      fill_pct = 50;
      traffic = 1'b1;
      for (int k = 0; k < 2; k++) begin
        cycles(400);
        for (int s = 0; s < 8; s++) bump_gen(s);
        cycles(200);
        ready_mode = (k % 2 == 0) ? 3 : 0;
        fork
          for (int s = 0; s < 8; s += 2) begin
            drain_rec rr;
            drain(s, model.ss[s].gen - 8'd1, rr);
          end
          for (int s = 1; s < 8; s += 2) begin
            drain_rec rr;
            drain(s, model.ss[s].gen - 8'($urandom_range(1)), rr);
          end
        join
      end
      ready_mode = 0;
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);

      // Leaves of 16 and 32 extents in both halves of the directory
      fill_orders(8'hFF, "fill orders");

      // Leaves emptied by a drain while updates run in other leaves
      emptied_leaves(1, "emptied leaves");

      // Disables with no wait ahead of them
      disable_under_writes(2, "disable under writes");
      disable_in_drain(3, 4, 1, 1'b0, "disable in drain");
      disable_in_drain(3, 40, 3, 1'b1, "disable in drain");
      disable_in_drain(3, 100, 1, 1'b0, "disable in drain");
      disable_after_drain_write(4, 1'b1, 0, "disable after a DRAIN write");
      disable_after_drain_write(4, 1'b1, 60, "disable after a DRAIN write");
      for (int gap = 0; gap <= 40; gap += 20) disable_after_drain_write(4, 1'b0, gap, "disable after a DRAIN write");
      drain_write_after_disable(5, 1'b0, "DRAIN after a disable");
      drain_write_after_disable(5, 1'b1, "DRAIN after a disable and an enable");
    endtask

    // Ascending single units two apart, sixteen at each generation, leave a
    // leaf of 16 extents for each generation and 32 extents in the top leaf,
    // 23 leaves in all. Writes to the top 48 units then rewrite the top two
    // leaves in every window while a drain up to the twentieth generation
    // empties the twenty lowest leaves. Every emptied leaf must be removed
    // and returned to the free list (Specification 5.2), which leaves 29
    // free once the writes have stopped.
    task emptied_leaves(int s, string where);
      localparam int GROUPS  = 24;
      localparam int ROWS    = 16;
      localparam int DRAINED = 20;
      localparam int TOP     = 48;
      bit [7:0]  first_gen;
      bit [31:0] stat;
      int        level;
      drain_rec  r;
      bit        err;
      bit        writing;

      // One generation a group, 4 KiB LBAs
      model.unsettle(s);
      cycles(14);
      setup_session(s, model.ss[s].nsid, 1'b1, model.ss[s].gen, 1'b1);
      first_gen = model.ss[s].gen + 8'd1;
      for (int g = 0; g < GROUPS; g++) begin
        set_gen(s, first_gen + 8'(g), err);
        for (int k = 0; k < ROWS; k++) begin
          push_write(s, 2 * longint'(ROWS * g + k), 2 * longint'(ROWS * g + k), 1'b1);
          wait_direct_queue();
          cycles(window);
        end
      end
      wait_quiet(500);
      read_level(s, level, stat);
      expect_true(level == 0 && stat[5:0] == 6'd9,
                  $sformatf("%s: session %0d at level %0d with %0d free leaves after %0d ascending units, expected 0 and 9 (Specification 5.4)",
                            where, s, level, stat[5:0], GROUPS * ROWS));
      set_gen(s, first_gen + 8'(GROUPS), err);

      // Writes to the top two leaves around a drain of the twenty lowest
      writing = 1'b1;
      fork
        while (writing) begin
          longint unit;
          unit = 2 * longint'(ROWS * GROUPS - TOP + $urandom_range(TOP - 1));
          push_write(s, unit, unit);
          wait_direct_queue();
          cycles(window - 1);
        end
        begin
          cycles(200);
          drain_busy[s] = 1'b1;
          drain_start(s, first_gen + 8'(DRAINED - 1), r, err);
          if (r != null && !err) drain_finish(r, 5000);
          drain_busy[s] = 1'b0;
          cycles(1000);
          writing = 1'b0;
        end
      join
      expect_true(r != null && r.ended && r.extents == ROWS * DRAINED,
                  $sformatf("%s: session %0d sent %0d extents up to generation %0d, expected %0d (Interface 6.5)",
                            where, s, r == null ? -1 : r.extents, first_gen + 8'(DRAINED - 1), ROWS * DRAINED));
      model.isolated_check(r, where);

      // Free leaves once the writes have stopped
      wait_quiet(2000);
      read_level(s, level, stat);
      $display("%s: session %0d at level %0d with %0d free leaves after the drain", where, s, level, stat[5:0]);
      expect_true(stat[5:0] == 6'd29,
                  $sformatf("%s: session %0d has %0d free leaves once the writes stopped, after a drain emptied %0d of its 23 leaves, expected 29 (Specification 5.2)",
                            where, s, stat[5:0], DRAINED));

      drain_now(s);
      expect_true(model.pending_units(s) == 0,
                  $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
      check_empty_stat(s, where);
    endtask

    // ========================================================================
    // Disables with commands and drains in flight
    // ========================================================================

    // CTRL.enable written 0 with no wait ahead of it. The commands accepted
    // while the write is open are left out of the model and judged from the
    // probe afterwards.
    task disable_write(int s, output real t_begin, output real t_end);
      bit [31:0] rdata;
      bit        err;
      bit        aborted;
      real       loose_before;
      loose_before = model.loose_until;
      model.loose_until = 1.0e30;
      apb_access(1'b1, ra(s, O_CTRL), {30'd0, model.ss[s].lba4k, 1'b0}, rdata, err, aborted, t_begin, t_end);
      model.now = $realtime;
      model.loose_until = (loose_before > $realtime + 2.0 * period) ? loose_before : $realtime + 2.0 * period;
      expect_true(!err && !aborted, $sformatf("CTRL write of session %0d ended with PSLVERR (Interface 4.3)", s));
      cleared[s] = 1'b1;
      model.set_enable(s, 1'b0);
    endtask

    task probe_start();
      probe_time.delete();
      probe_data.delete();
      probe_status.delete();
      probe_ack_time.delete();
      probe_on = 1'b1;
      fork
        watch_probe();
      join_none
    endtask

    // A command of the session accepted before the write began is matched,
    // one accepted after it completed is unmatched, and one in between may
    // be either. A matched command is acknowledged after the fixed latency,
    // an unmatched one as soon as the older ones have been and at the
    // earliest three edges after it was accepted (Interface 3.3, 5.2, 6.6).
    task check_disable_probe(int s, bit [31:0] nsid, real t_begin, real t_end, string where, output int count[3]);
      bit [15:0] order[$];
      real       prev_ack;
      real       first_untracked;
      real       last_matched;
      int        shown;
      count = '{0, 0, 0};
      first_untracked = 1.0e30;
      last_matched = -1.0e30;
      foreach (probe_time[tag]) if (probe_status.exists(tag)) order.push_back(tag);
      order.sort() with (probe_time[item]);
      prev_ack = -1.0e9;
      shown = 0;
      foreach (order[i]) begin
        bit [15:0] tag;
        int        phase;
        int        latency;
        real       due;
        bit        on_time;
        bit [1:0]  status;
        tag = order[i];
        status = probe_status[tag];
        latency = int'((probe_ack_time[tag] - probe_time[tag]) / period + 0.5);
        due = probe_time[tag] + 3.0 * period;
        if (prev_ack + period > due) due = prev_ack + period;
        on_time = (probe_ack_time[tag] > due - 0.5 * period) && (probe_ack_time[tag] < due + 0.5 * period);
        prev_ack = probe_ack_time[tag];
        if (probe_data[tag][31:0] != nsid) continue;
        phase = (probe_time[tag] + period < t_begin) ? 0 : (probe_time[tag] > t_end) ? 1 : 2;
        count[phase]++;
        if (status == UNTRACKED && probe_time[tag] < first_untracked) first_untracked = probe_time[tag];
        if (status != UNTRACKED && probe_time[tag] > last_matched) last_matched = probe_time[tag];
        if (shown >= 6) continue;
        if (phase == 0 && (status == UNTRACKED || latency != model.lat_matched)) begin
          model.fail($sformatf("%s: tag %04h of session %0d accepted before the CTRL write began: status %0d after %0d edges, expected TRACKED or DIRTY after %0d (Interface 5.2, 6.6)",
                               where, tag, s, status, latency, model.lat_matched));
          shown++;
        end
        if (phase == 1 && (status != UNTRACKED || !on_time)) begin
          model.fail($sformatf("%s: tag %04h of session %0d accepted after the CTRL write completed: status %0d after %0d edges, expected UNTRACKED as an unmatched command (Interface 5.2, 6.6)",
                               where, tag, s, status, latency));
          shown++;
        end
        if (phase == 2 && latency != model.lat_matched && !(status == UNTRACKED && on_time)) begin
          model.fail($sformatf("%s: tag %04h of session %0d accepted during the CTRL write: status %0d after %0d edges, neither matched nor unmatched timing (Interface 5.2)",
                               where, tag, s, status, latency));
          shown++;
        end
      end
      $display("%s: CTRL write of session %0d open %0.1f ns; last TRACKED or DIRTY command accepted %0.1f ns and first UNTRACKED %0.1f ns after it began",
               where, s, t_end - t_begin, last_matched - t_begin, first_untracked - t_begin);
    endtask

    // After the clearing the session is disabled with no state left. STAT
    // reads no mark, level 0 and 32 free leaves, and no drain bit is set.
    task check_cleared(int s, string where);
      bit [31:0] data;
      int        tries;
      for (tries = 0; tries < 100; tries++) begin
        rd(ra(s, O_CTRL), data);
        if (!data[9]) break;
      end
      expect_true(data[9] == 1'b0 && data[8] == 1'b0 && data[0] == 1'b0,
                  $sformatf("%s: CTRL of session %0d reads %08h after the disable, expected enable, active and clearing clear (Interface 6.6)",
                            where, s, data));
      rd(ra(s, O_STAT), data);
      expect_true(data[16] == 1'b0 && data[11:8] == 4'd0 && data[5:0] == 6'd32,
                  $sformatf("%s: STAT of session %0d reads %08h after the clearing, expected no mark, level 0 and 32 free leaves (Interface 4.2, 6.6)",
                            where, s, data));
      rd(ra(s, O_DRAIN), data);
      expect_true(data[8] == 1'b0, $sformatf("%s: DRAIN bit 8 of session %0d set after the clearing (Interface 4.2, 6.6)", where, s));
      rd(A_STATUS, data);
      expect_true(data[8 + s] == 1'b0, $sformatf("%s: STATUS drain bit of session %0d set after the clearing (Interface 4.2)", where, s));
    endtask

    // Re-enabled, the session reports nothing of its old state
    task reenable_empty(int s, string where);
      drain_rec r;
      set_ctrl(s, 1'b1, model.ss[s].lba4k);
      drain(s, model.ss[s].gen, r);
      expect_true(r != null && r.ended && r.extents == 0 && !r.wn_seen,
                  $sformatf("%s: session %0d re-enabled after its disable sent %0d extents, whole-namespace extent %0d (Interface 6.6)",
                            where, s, r == null ? -1 : r.extents, r != null && r.wn_seen));
    endtask

    // A session at granule level 1 takes one command a cycle, so its queue
    // is full and the overflow raises the wholly-dirty mark, when it is
    // disabled. The clearing must leave no extent, mark or granule, and the
    // session must then track new writes from level 0.
    task disable_under_writes(int s, string where);
      localparam longint FIRST = 64'h4_0000;
      localparam int     FILL  = 520;
      localparam int     FLOOD = 240;
      localparam int     FRESH = 20;
      bit [31:0] nsid;
      bit [31:0] stat;
      int        level;
      int        count[3];
      real       t_begin;
      real       t_end;
      drain_rec  r;

      // Ascending units two apart, up to the first doubling
      drain_now(s);
      for (int j = 0; j < FILL; j++) paced_write(s, FIRST + 2 * longint'(j), FIRST + 2 * longint'(j));
      wait_quiet();
      read_level(s, level, stat);
      expect_true(level >= 1, $sformatf("%s: session %0d at level %0d with %0d free leaves before the disable, expected a doubling",
                                        where, s, level, stat[5:0]));

      // One command a cycle, CTRL.enable written 0 part way
      nsid = model.ss[s].nsid;
      probe_start();
      for (int k = 0; k < FLOOD; k++) begin
        longint unit;
        unit = FIRST + longint'($urandom_range(2 * FILL));
        push_write(s, unit, unit);
      end
      cycles(80);
      disable_write(s, t_begin, t_end);
      wait_direct();
      cycles(20);
      probe_on = 1'b0;
      check_disable_probe(s, nsid, t_begin, t_end, where, count);
      $display("%s: session %0d, %0d commands before the CTRL write, %0d during it, %0d after it", where, s, count[0], count[2], count[1]);
      expect_true(count[0] > 16 && count[1] > 0, $sformatf("%s: no command on one side of the CTRL write", where));

      check_cleared(s, where);
      reenable_empty(s, where);

      // New writes at level 0
      for (int k = 0; k < FRESH; k++) paced_write(s, FIRST + 8 * longint'(k), FIRST + 8 * longint'(k));
      wait_quiet();
      drain(s, model.ss[s].gen, r);
      expect_true(r != null && r.ended && r.extents == FRESH && !r.wn_seen && !r.coarse_seen,
                  $sformatf("%s: session %0d sent %0d extents (coarse %0d) for %0d single units written after its re-enable (Interface 6.2, 6.6)",
                            where, s, r == null ? -1 : r.extents, r != null && r.coarse_seen, FRESH));
    endtask

    // A drain of 120 extents is under way, with rpt_tready random or in
    // bursts, when its session is disabled. The drain must end with exactly
    // one end marker, rpt_tlast on its beat, and its STATUS bit must fall.
    // With writes set, the session takes a write every other cycle too.
    task disable_in_drain(int s, int sent, int mode, bit writes, string where);
      localparam longint FIRST = 64'h5_0000;
      localparam int     COUNT = 120;
      bit [31:0] nsid;
      bit        err;
      bit        writing;
      int        guard;
      int        at_begin;
      int        at_end;
      int        count[3];
      real       t_begin;
      real       t_end;
      drain_rec  r;

      drain_now(s);
      for (int k = 0; k < COUNT; k++) paced_write(s, FIRST + 3 * longint'(k), FIRST + 3 * longint'(k));
      wait_quiet();
      nsid = model.ss[s].nsid;
      if (writes) probe_start();

      // Disable once the drain has sent its share
      ready_mode = mode;
      ready_pct = 50;
      drain_busy[s] = 1'b1;
      drain_start(s, model.ss[s].gen, r, err);
      if (r == null || err) begin
        expect_true(1'b0, $sformatf("%s: DRAIN write of session %0d refused", where, s));
        drain_busy[s] = 1'b0;
        ready_mode = 0;
        return;
      end
      writing = writes;
      fork
        while (writing) begin
          longint unit;
          unit = FIRST + 3 * longint'(COUNT) + longint'($urandom_range(255));
          push_write(s, unit, unit);
          wait_direct_queue();
          cycles(1);
        end
        begin
          guard = 0;
          while (r.extents < sent && !r.ended && guard < 4000) begin
            @(posedge vif.clk);
            guard++;
          end
          at_begin = r.extents;
          disable_write(s, t_begin, t_end);
          at_end = r.extents;
          cycles(60);
          writing = 1'b0;
        end
      join
      drain_finish(r, 5000);
      drain_busy[s] = 1'b0;
      ready_mode = 0;
      expect_true(r.ended, $sformatf("%s: drain of session %0d did not end with its end marker (Interface 6.6)", where, s));
      expect_true(at_begin >= sent && at_begin < COUNT,
                  $sformatf("%s: drain of session %0d had sent %0d of %0d extents as the CTRL write began, expected at least %0d and not all",
                            where, s, at_begin, COUNT, sent));
      $display("%s: session %0d sent %0d extents before the CTRL write, %0d by its completion, %0d in all", where, s, at_begin, at_end, r.extents);
      if (writes) begin
        wait_direct();
        cycles(20);
        probe_on = 1'b0;
        check_disable_probe(s, nsid, t_begin, t_end, where, count);
      end

      cycles(50);
      check_cleared(s, where);
      reenable_empty(s, where);
    endtask

    // The session's wholly-dirty mark is set and its queue fills just ahead
    // of a DRAIN write's request, with one command a cycle from then on, and
    // CTRL.enable is written 0 gap cycles after the DRAIN write. With crossing
    // set every command crosses 2**19 and takes two update slots, so the
    // drain waits about 190 cycles for the queue instead of 95. The
    // clearing meets the drain while it waits for the queue, sends the
    // whole-namespace extent or walks, and the drain must end with exactly
    // one end marker.
    task disable_after_drain_write(int s, bit crossing, int gap, string where);
      localparam longint FIRST = 64'h6_0000;
      localparam int     COUNT = 30;
      localparam int     FLOOD = 200;
      localparam int     LEAD  = 12;
      bit [31:0] nsid;
      bit        err;
      int        count[3];
      real       t_begin;
      real       t_end;
      real       drain_end;
      drain_rec  r;

      // Extents and a mark at the old generation
      drain_now(s);
      for (int k = 0; k < COUNT; k++) paced_write(s, FIRST + 4 * longint'(k), FIRST + 4 * longint'(k));
      for (int k = 0; k < 2 * COUNT; k++) push_write(s, FIRST + 64'h1000 + 2 * longint'(k), FIRST + 64'h1000 + 2 * longint'(k));
      wait_quiet();
      check_stat(s, 1'b1, model.ss[s].gen, where);
      bump_gen(s);
      nsid = model.ss[s].nsid;
      probe_start();

      // DRAIN, then CTRL, with the queue filled ahead of the request
      level_reads = 1'b0;
      drain_busy[s] = 1'b1;
      fork
        begin
          drain_start(s, model.ss[s].gen, r, err);
          drain_end = $realtime;
          cycles(gap);
          disable_write(s, t_begin, t_end);
        end
        begin
          while (model.ss[s].drain == null || model.ss[s].drain.write != WRITE_OPEN) @(posedge vif.clk);
          cycles(LEAD);
          for (int k = 0; k < FLOOD; k++) begin
            longint unit;
            unit = FIRST + 4 * longint'($urandom_range(COUNT - 1)) + 1;
            if (crossing) push_write(s, REGION - 1, REGION);
            else push_write(s, unit, unit);
          end
        end
      join
      level_reads = 1'b1;
      wait_direct();
      cycles(20);
      probe_on = 1'b0;
      check_disable_probe(s, nsid, t_begin, t_end, where, count);
      expect_true(r != null && !err, $sformatf("%s: DRAIN write of active session %0d refused (Interface 4.3)", where, s));
      if (r != null && !err) drain_finish(r, 5000);
      drain_busy[s] = 1'b0;
      if (r != null && !err) begin
        expect_true(r.ended, $sformatf("%s: drain of session %0d did not end with its end marker (Interface 6.6)", where, s));
        $display("%s: CTRL write %0.1f ns after the DRAIN write, %0d extents and %0d whole-namespace extents before the end marker",
                 where, t_begin - drain_end, r.extents, r.wn_seen);
      end

      cycles(50);
      check_cleared(s, where);
      reenable_empty(s, where);
    endtask

    // CTRL then DRAIN, back to back. A DRAIN write to a disabled session
    // fails and sends nothing. After a second CTRL write that enables the
    // session again during its clearing, the DRAIN write may fail or start
    // a drain that finds nothing.
    task drain_write_after_disable(int s, bit enable_again, string where);
      localparam longint FIRST = 64'h7_0000;
      bit [31:0] rdata;
      bit [31:0] data;
      bit        err;
      bit        aborted;
      real       t_begin;
      real       t_end;
      drain_rec  r;

      drain_now(s);
      for (int k = 0; k < 10; k++) paced_write(s, FIRST + 4 * longint'(k), FIRST + 4 * longint'(k));
      wait_quiet();
      disable_write(s, t_begin, t_end);
      if (enable_again) begin
        model.unsettle(s);
        apb_access(1'b1, ra(s, O_CTRL), {30'd0, model.ss[s].lba4k, 1'b1}, rdata, err, aborted, t_begin, t_end);
        model.now = $realtime;
        expect_true(!err && !aborted, $sformatf("%s: CTRL write of session %0d ended with PSLVERR (Interface 4.3)", where, s));
        model.set_enable(s, 1'b1);
      end
      level_reads = 1'b0;
      drain_busy[s] = 1'b1;
      drain_start(s, model.ss[s].gen, r, err);
      level_reads = 1'b1;
      if (r != null && !err) drain_finish(r, 3000);
      drain_busy[s] = 1'b0;
      if (r != null && !err)
        expect_true(r.ended && r.extents == 0 && !r.wn_seen,
                    $sformatf("%s: drain of session %0d after its clearing sent %0d extents (Interface 6.6)", where, s, r.extents));
      if (err) $display("%s: DRAIN write of session %0d refused", where, s);
      else $display("%s: DRAIN write of session %0d taken", where, s);
      cycles(50);
      rd(A_STATUS, data);
      expect_true(data[8 + s] == 1'b0, $sformatf("%s: STATUS drain bit of session %0d set after its drain (Interface 4.2)", where, s));
      if (enable_again) settle_session(s);
      else check_cleared(s, where);
      reenable_empty(s, where);
    endtask

    // ========================================================================
    // Test: report port stalls, R2 (+test=stall)
    // ========================================================================

    task test_stall();
      drain_rec r;
      bit err;
      int dirty;
      watchdog_cycles = 32000;
      setup_all(8'd0);
      read_width();

      // Random stalls with traffic and drains
      for (int s = 0; s < 8; s++) flow_paced(s, 14 + 2 * s, 64'h1000 * s, 2048, 8);
      fill_pct = 60;
      traffic = 1'b1;
      for (int k = 0; k < 4; k++) begin
        ready_mode = (k % 2 == 0) ? 1 : 3;
        ready_pct = 20 + 20 * k;
        cycles(300);
        drain_sessions(8'($urandom) | 8'h01);
      end
      ready_mode = 0;
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);

      // R2: long stall while writes hit the leaf that the drain holds
      for (int k = 0; k < 120; k++) paced_write(0, 64'h0 + 4 * k, 64'h0 + 4 * k);
      wait_quiet();
      dirty = model.ss[0].dirty;
      ready_mode = 2;
      drain_busy[0] = 1'b1;
      drain_start(0, model.ss[0].gen, r, err);
      flow_hard(0, 6.0, 64'h0, 128);
      traffic = 1'b1;
      cycles(400);
      ready_mode = 0;
      drain_finish(r, 6000);
      drain_busy[0] = 1'b0;
      cycles(200);
      stop_traffic();
      expect_true(model.ss[0].dirty == dirty, "R2: DIRTY acknowledge at the rated rate during a stalled drain (Interface 6.3)");
      drain_now(0);
      expect_true(model.pending_units(0) == 0, "R2: written units left after the drain up to the current generation (Interface 6.5)");

      // Long stall with two sessions draining
      fork
        for (int k = 0; k < 60; k++) paced_write(1, 64'h0 + 3 * k, 64'h0 + 3 * k);
        for (int k = 0; k < 60; k++) paced_write(2, 64'h0 + 3 * k, 64'h0 + 3 * k);
      join
      wait_quiet();
      ready_mode = 2;
      fork
        drain_now(1);
        drain_now(2);
        begin
          cycles(350);
          ready_mode = 1;
          ready_pct = 50;
        end
      join
      ready_mode = 0;

      // Short drains and an empty one held behind a long drain
      held_ends("held ends");

      // DRAIN writes while an end marker with rpt_tlast waits at the port
      drain_beside_held_end("beside a held end");

      // Leaf freed and split again while the walk waits between its rows
      freed_leaf_walk(2, "freed leaf walk");
    endtask

    // With the port held, the beats of session 2 fill the port register and
    // the stations, so the hub holds at most the two transfers of a receive
    // buffer of any other link, and the feedthrough in slice 1 two more of
    // session 0. Sessions 1 and 0 send four and six extents, so each slice
    // still holds at least three transfers of its drain, the end transfer
    // among them, and DRAIN bit 8 must read 1 (Interface 4.2). Session 3
    // sends its end marker alone through the feedthrough in slice 2. Every
    // request completes before the port is released, so rpt_tlast is set on
    // exactly one beat, the one that carries the last end marker.
    task held_ends(string where);
      localparam int LONG = 40;
      int        count[4];
      drain_rec  r[4];
      bit        err[4];
      bit [31:0] data;
      int        tlast_before;
      int        pairs_before;
      longint    last_end;
      count = '{6, 4, LONG, 0};
      foreach (flow[s]) flow[s].mode = 0;
      drain_now(3);
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < count[s]; k++) send_list[s].push_back(64'h6_0000 + 64'h1000 * s + 4 * longint'(k));
      deep_send();

      // Requests under a held port, the long drain first
      ready_mode = 2;
      tlast_before = model.tlast_beats;
      pairs_before = model.end_pairs;
      for (int s = 0; s < 4; s++) drain_busy[s] = 1'b1;
      drain_start(2, model.ss[2].gen, r[2], err[2]);
      cycles(150);
      for (int s = 1; s >= 0; s--) drain_start(s, model.ss[s].gen, r[s], err[s]);
      drain_start(3, model.ss[3].gen, r[3], err[3]);
      cycles(60);
      for (int s = 0; s < 2; s++) begin
        rd(ra(s, O_DRAIN), data);
        expect_true(data[8] == 1'b1,
                    $sformatf("%s: DRAIN bit 8 of session %0d low while its slice still holds at least three of its %0d transfers (Interface 4.2)",
                              where, s, count[s] + 1));
      end

      // Release
      ready_mode = 0;
      last_end = 0;
      for (int s = 0; s < 4; s++) begin
        if (r[s] != null && !err[s]) drain_finish(r[s], 3000);
        drain_busy[s] = 1'b0;
        if (r[s] != null && r[s].ended) begin
          expect_true(r[s].extents == count[s],
                      $sformatf("%s: session %0d sent %0d extents before its end marker, expected %0d (Interface 6.5)", where, s, r[s].extents, count[s]));
          if (r[s].ended_cycle > last_end) last_end = r[s].ended_cycle;
        end
      end
      expect_true(model.tlast_beats - tlast_before == 1 && model.tlast_cycle == last_end,
                  $sformatf("%s: rpt_tlast on %0d beats, the last at edge %0d, expected once, on the last end marker at edge %0d (Interface 3.4)",
                            where, model.tlast_beats - tlast_before, model.tlast_cycle, last_end));
      $display("%s: %0d beats with two end markers", where, model.end_pairs - pairs_before);
      cycles(20);
      for (int s = 0; s < 4; s++) begin
        rd(ra(s, O_DRAIN), data);
        expect_true(data[8] == 1'b0, $sformatf("%s: DRAIN bit 8 of session %0d set after its end marker was accepted (Interface 4.2)", where, s));
      end
    endtask

    // Session 1 drains nothing, so its end marker alone waits at the held
    // port with rpt_tlast set. Sessions 2 and 0 are then asked to drain. An
    // undisturbed access takes 2 to 8 pclk cycles through the synchronizers
    // of both directions, and nothing in a DRAIN write waits on the report
    // port, so each write must complete within twice the slowest of them.
    // A write still open at three times that bound releases the port, so
    // that the reports can be checked all the same.
    task drain_beside_held_end(string where);
      localparam int DRAIN_PCLK = 16;
      localparam int COUNT      = 10;
      int        order[2];
      drain_rec  held;
      drain_rec  r[2];
      bit        held_err;
      bit        writing;
      bit        released;
      bit [31:0] data;
      int        waited;

      // Sessions 0 to 2 at generation 1 with 4 KiB LBAs, ten extents in session 2
      foreach (flow[s]) flow[s].mode = 0;
      for (int s = 0; s < 3; s++) model.unsettle(s);
      cycles(14);
      for (int s = 0; s < 3; s++) setup_session(s, model.ss[s].nsid, 1'b1, 8'd1, 1'b1);
      for (int k = 0; k < COUNT; k++) paced_write(2, 64'h7_0000 + 4 * longint'(k), 64'h7_0000 + 4 * longint'(k));
      wait_quiet();

      // End marker of session 1 held at the port
      ready_mode = 2;
      for (int s = 0; s < 3; s++) drain_busy[s] = 1'b1;
      drain_start(1, 8'd1, held, held_err);
      waited = 0;
      do begin
        @(posedge vif.clk);
        #(period * 0.5);
        waited++;
      end while (!(vif.rpt_tvalid && vif.rpt_tuser[3] && vif.rpt_tuser[2:0] == 3'd1) && waited < 100);
      expect_true(waited < 100 && vif.rpt_tlast,
                  $sformatf("%s: the end marker of session 1 was not presented with rpt_tlast at the held port (Interface 3.4)", where));
      cycles(300);

      // Sessions 2 and 0 under the held port
      order = '{2, 0};
      released = 1'b0;
      writing = 1'b1;
      fork
        begin
          for (int i = 0; i < 2; i++) begin
            bit err;
            bit held_port;
            int spent;
            held_port = !released;
            drain_start(order[i], 8'd1, r[i], err);
            spent = int'((drain_access_ns + 1.0) / 10.0) - 1;
            $display("%s: DRAIN write of session %0d took %0d pclk cycles in its access phase%s", where, order[i], spent,
                     held_port ? " with the port held" : "");
            expect_true(!held_port || spent <= DRAIN_PCLK,
                        $sformatf("%s: DRAIN write of session %0d took %0d pclk cycles in its access phase while an end marker with rpt_tlast waited at the port, limit %0d (Interface 4.3, 7)",
                                  where, order[i], spent, DRAIN_PCLK));
            if (err) r[i] = null;
          end
          writing = 1'b0;
        end
        begin
          int open;
          open = 0;
          while (writing) begin
            @(posedge vif.pclk);
            open = (vif.psel && vif.penable) ? open + 1 : 0;
            if (open > 3 * DRAIN_PCLK && !released) begin
              released = 1'b1;
              ready_mode = 0;
            end
          end
        end
      join

      // All three drains active beside each other
      if (!released) begin
        cycles(40);
        rd(A_STATUS, data);
        expect_true(data[10:8] == 3'b111,
                    $sformatf("%s: STATUS reads %08h with the port held, expected the drains of sessions 0, 1 and 2 active (Interface 4.2, 7)",
                              where, data));
      end

      // Reports once the port is released
      ready_mode = 0;
      if (held != null && !held_err) drain_finish(held, 3000);
      for (int i = 0; i < 2; i++) if (r[i] != null) drain_finish(r[i], 3000);
      for (int s = 0; s < 3; s++) drain_busy[s] = 1'b0;
      expect_true(held != null && held.ended && held.extents == 0,
                  $sformatf("%s: drain of session 1 sent %0d extents before its end marker, expected none (Interface 6.5)",
                            where, held == null ? -1 : held.extents));
      for (int i = 0; i < 2; i++) begin
        int expected;
        expected = (order[i] == 2) ? COUNT : 0;
        expect_true(r[i] != null && r[i].ended && r[i].extents == expected,
                    $sformatf("%s: drain of session %0d sent %0d extents before its end marker, expected %0d (Interface 6.5, 7)",
                              where, order[i], r[i] == null ? -1 : r[i].extents, expected));
        model.isolated_check(r[i], where);
      end
      expect_true(model.pending_units(2) == 0,
                  $sformatf("%s: session 2 holds %0d written units after its drain (Interface 6.5)", where, model.pending_units(2)));
    endtask

    // A drain up to G empties the middle of three leaves while writes to
    // the top leaf hold off its removal. A drain up to G+1 then takes the 17
    // extents of the bottom leaf behind the held port and waits at row 0 of
    // the middle leaf. Writes at the rated rate fill the bottom leaf to 32
    // extents, one window without an update removes the middle leaf, and a
    // write above the old fence splits the bottom leaf into the freed one.
    // Where the walk steps row 0 in the window of the removal, it must not
    // take the new leaf for the one it left (Design Review, section 1.6,
    // row E4). The fill units lie between the extents that the second drain
    // reports, because the model does not require a write that follows a
    // drain request under an extent that the drain has reported.
    task freed_leaf_try(int s, int delay, string where, output int lost);
      localparam longint FENCE   = 256;
      localparam longint TOP     = 520;
      localparam longint SPLIT   = 400;
      localparam int     WAIT    = 4;
      localparam int     RELEASE = 236;
      bit [7:0] g;
      bit       err;
      drain_rec first;
      drain_rec second;
      drain_rec last;
      longint   fill[$];
      longint   start;
      string    units;

      // Leaves of 16, 24 and 17 extents at G
      g = model.ss[s].gen + 8'd1;
      set_gen(s, g, err);
      for (int k = 0; k < 49; k++) paced_write(s, 16 * longint'(k), 16 * longint'(k));
      for (int k = 0; k < 8; k++) paced_write(s, FENCE + 16 * longint'(k) + 8, FENCE + 16 * longint'(k) + 8);

      // Bottom leaf rewritten at G+1, one extent in its second row
      set_gen(s, g + 8'd1, err);
      for (int k = 0; k < 16; k++) paced_write(s, 16 * longint'(k), 16 * longint'(k));
      paced_write(s, FENCE - 8, FENCE - 8);
      wait_quiet();
      for (int k = 0; k < 16; k++) begin
        fill.push_back(16 * longint'(k) + 4);
        fill.push_back(16 * longint'(k) + 10);
      end

      // Writes in every window up to the gap, around both drains
      start = -1;
      fork
        begin
          while (start < 0 || cycle < start) paced_write(s, TOP, TOP);
          foreach (fill[i]) paced_write(s, fill[i], fill[i]);
          cycles(window);
          paced_write(s, SPLIT, SPLIT);
        end
        begin
          cycles(3 * window);
          drain(s, g, first);
          ready_mode = 2;
          drain_busy[s] = 1'b1;
          drain_start(s, g + 8'd1, second, err);
          start = cycle + WAIT * window + delay;
          cycles(RELEASE);
          ready_mode = 0;
          if (second != null && !err) drain_finish(second, 5000);
          drain_busy[s] = 1'b0;
        end
      join

      // Final drain up to G+1
      wait_quiet(100);
      drain(s, g + 8'd1, last);
      wait_quiet(100);
      lost = 0;
      units = "";
      foreach (fill[i]) begin
        if (second != null && in_report(second, fill[i])) continue;
        if (last != null && in_report(last, fill[i])) continue;
        units = {units, (lost == 0) ? "" : ", ", $sformatf("%0d", fill[i])};
        lost++;
      end
      expect_true(lost == 0,
                  $sformatf("%s: drains of session %0d up to generation %0d did not report units %s, %0d of the %0d fill writes acknowledged TRACKED (writes %0d cycles late, Interface 6.5)",
                            where, s, g + 8'd1, units, lost, fill.size(), delay));
    endtask

    // Write delays over four windows, so that some meet the window of the removal
    task freed_leaf_walk(int s, string where);
      int lost;
      int hits;
      int tries;
      drain_now(s);
      wait_quiet(100);
      check_empty_stat(s, where);
      hits = 0;
      tries = 0;
      for (int delay = 0; delay < 27; delay += 3) begin
        freed_leaf_try(s, delay, where, lost);
        if (lost > 0) hits++;
        tries++;
      end
      $display("%s: session %0d lost units in %0d of %0d alignments", where, s, hits, tries);
    endtask

    // ========================================================================
    // Test: update rate, drain rate and splits, R7, cases (e) and (f) (+test=rate)
    // ========================================================================

    task test_rate();
      drain_rec r;
      drain_rec r1;
      drain_rec r2;
      bit err;
      real ratio;
      longint updates;
      longint busy;
      int level;
      bit [31:0] stat;
      int dirty;
      longint units[$];
      watchdog_cycles = 26000;
      setup_all(8'd0);
      read_width();

      // (f) 512 extents of one session, then a drain while updates continue
      for (int i = 0; i < 512; i++) units.push_back(64'h400 + 2 * i);
      units.shuffle();
      foreach (units[i]) paced_write(0, units[i], units[i]);
      wait_quiet();
      read_level(0, level, stat);
      expect_true(level == 0, $sformatf("granule level %0d with 512 extents and %0d free leaves (Interface 6.2)", level, stat[5:0]));
      flow_hard(0, 4.0, 64'h10_0000, 512);
      traffic = 1'b1;
      cycles(100);
      drain_busy[0] = 1'b1;
      drain_start(0, model.ss[0].gen, r, err);
      if (r != null && !err) drain_finish(r, 3000);
      drain_busy[0] = 1'b0;
      if (r != null && r.ended) begin
        longint spent;
        spent = r.ended_cycle - r.complete_cycle;
        $display("(f) drain of %0d extents ended %0d cycles after the DRAIN write completed", r.extents, spent);
        expect_true(r.extents >= 512, $sformatf("(f) drain reported %0d extents, at least 512 expected", r.extents));
        expect_true(spent <= 1000, $sformatf("(f) drain of 512 extents took %0d cycles, limit 1000 (Interface 6.5)", spent));
      end
      stop_traffic();
      drain_now(0);

      // Sparse walk of every slice, then the slices in pairs
      sparse_walk();

      // R7: splits in both halves of leaves at the rated rate
      dirty = model.ss[3].dirty + model.ss[4].dirty;
      flow_sweep(3, 7.0, 64'h1_0000, 600, 2, 1'b0);
      flow_sweep(4, 7.0, 64'h1_0000, 600, 2, 1'b1);
      traffic = 1'b1;
      cycles(300);
      wr(ra(3, O_UPDATES), 32'd0);
      wr(ra(4, O_UPDATES), 32'd0);
      cycles(1500);
      flow[3].mode = 0;
      flow[4].mode = 0;
      cycles(200);
      for (int s = 3; s < 5; s++) begin
        read_interval(s, ratio, updates, busy);
        read_level(s, level, stat);
        $display("R7 session %0d (%s): BUSY %0d UPDATES %0d ratio %0.3f, level %0d, free leaves %0d",
                 s, s == 3 ? "ascending" : "descending", busy, updates, ratio, level, stat[5:0]);
        expect_true(level == 0, $sformatf("R7: granule level rose to %0d with %0d free leaves (Interface 6.2)", level, stat[5:0]));
        expect_true(stat[5:0] < 28, $sformatf("R7: session %0d has %0d free leaves, so few splits took place", s, stat[5:0]));
        expect_true(busy <= longint'(window) * (updates + 1),
                    $sformatf("R7: BUSY %0d over %0d updates exceeds %0d cycles each (Interface 6.3)", busy, updates, window));
      end
      expect_true(model.ss[3].dirty + model.ss[4].dirty == dirty, "R7: DIRTY acknowledge at the rated rate (Interface 6.3)");
      stop_traffic();
      drain_sessions(8'b0001_1000);

      // (e) splits that place a new fence below existing ones
      for (int k = 0; k < 100; k++) paced_write(5, 64'h8_0000 - 64'h2000 + 3 * k, 64'h8_0000 - 64'h2000 + 3 * k);
      flow_sweep(5, 6.0, 64'h0, 1200, 3, 1'b1);
      traffic = 1'b1;
      cycles(1000);
      flow_paced(5, 9, 64'h0, 64'h8_0000, 1, 1'b1);
      cycles(300);
      stop_traffic();
      read_level(5, level, stat);
      $display("(e) session 5: %0d free leaves, level %0d", stat[5:0], level);
      drain_now(5);
      expect_true(model.pending_units(5) == 0, "(e) written units left after the drain up to the current generation (Interface 6.5)");
    endtask

    // Each link carries one extent a cycle while its slice has extents
    // buffered (Specification 5.6, Interface 6.5), and the walk refills the
    // buffer with a row in every window, whether updates run or not, since
    // the drain reads and writes its row in the window's free cycles. Where
    // every row holds a window's worth of extents, the link therefore never
    // idles. With rpt_tready high and at most two links busy the hub takes
    // every transfer as it comes, so the extents of such a stretch reach the
    // port one a cycle, give or take the few cycles that the receive buffer
    // and stations can add. A link that idles one cycle in k falls behind by
    // n / k over n extents.
    function void link_rate(drain_rec r, longint from, longint below, string where);
      localparam longint HUB_SLACK = 8;
      longint lowest;
      longint behind;
      longint worst;
      int     at;
      int     count;
      if (r == null || !r.ended || r.lenient || r.sent_cycle.size() != r.sent.size()) return;
      lowest = 0;
      worst = 0;
      at = 0;
      count = 0;
      foreach (r.sent[j]) begin
        if (r.sent_cycle[j] < from) continue;
        if (longint'(r.sent[j][35:0]) >= below) break;
        if (verbose && j > 0 && r.sent_cycle[j] > r.sent_cycle[j - 1] + 1)
          $display("%s: session %0d extent %0d at %0d, %0d cycles after the one before", where, r.session, j,
                   r.sent_cycle[j], r.sent_cycle[j] - r.sent_cycle[j - 1]);
        behind = r.sent_cycle[j] - longint'(j);
        if (count == 0 || behind < lowest) lowest = behind;
        if (behind - lowest > worst) begin
          worst = behind - lowest;
          at = count;
        end
        count++;
      end
      $display("%s: session %0d link %0d cycles behind one a cycle over %0d extents", where, r.session, worst, count);
      expect_true(worst <= HUB_SLACK,
                  $sformatf("%s: session %0d extent %0d of a stretch of %0d reached the port %0d cycles later than one a cycle allows, limit %0d (Specification 5.6, Interface 6.5)",
                            where, r.session, at, count, worst, HUB_SLACK));
    endfunction

    // Two sessions drain at once with rpt_tready high. Each slice sends one
    // extent a cycle, so the pair needs beats that carry both sessions.
    // With updates set, both sessions take single-unit writes above their
    // top leaf all the while, so the walk shares every window with a merge
    // until it reaches that leaf.
    task pair_drain(int a, int b, longint top_a, longint top_b, bit updates);
      drain_rec first_rec;
      drain_rec second_rec;
      int       mixed;
      longint   offset;
      mixed = model.mixed_beats;
      ready_mode = 0;
      if (updates) begin
        flow_hard(a, 4.0, top_a + 64'h10_0000, 512);
        flow_hard(b, 4.0, top_b + 64'h10_0000, 512);
        traffic = 1'b1;
        cycles(60);
      end
      fork
        drain(a, model.ss[a].gen, first_rec);
        drain(b, model.ss[b].gen, second_rec);
      join
      if (updates) begin
        flow[a].mode = 0;
        flow[b].mode = 0;
        stop_traffic();
      end
      if (first_rec != null && second_rec != null && first_rec.ended && second_rec.ended) begin
        longint spent;
        int     most;
        spent = ((first_rec.ended_cycle > second_rec.ended_cycle) ? first_rec.ended_cycle : second_rec.ended_cycle) -
                ((first_rec.first_cycle < second_rec.first_cycle) ? first_rec.first_cycle : second_rec.first_cycle);
        most = (first_rec.extents > second_rec.extents) ? first_rec.extents : second_rec.extents;
        offset = first_rec.first_cycle - second_rec.first_cycle;
        if (offset < 0) offset = -offset;
        $display("sessions %0d and %0d: %0d and %0d extents in %0d cycles, first transfers %0d apart, %0d beats with both", a, b,
                 first_rec.extents, second_rec.extents, spent, offset, model.mixed_beats - mixed);
        expect_true(spent <= offset + longint'(5 * most / 4 + 16),
                    $sformatf("sessions %0d and %0d draining %0d and %0d extents took %0d cycles (Interface 6.5)",
                              a, b, first_rec.extents, second_rec.extents, spent));
        expect_true(model.mixed_beats > mixed,
                    $sformatf("sessions %0d and %0d drained side by side with no beat carrying both (Interface 3.4, 6.5)", a, b));
        begin
          longint from;
          from = (first_rec.complete_cycle > second_rec.complete_cycle) ? first_rec.complete_cycle : second_rec.complete_cycle;
          if (updates) begin
            link_rate(first_rec, from + 4, top_a, "pair drain beside updates");
            link_rate(second_rec, from + 4, top_b, "pair drain beside updates");
          end else begin
            link_rate(first_rec, from + 4, START_ALL, "pair drain");
            link_rate(second_rec, from + 4, START_ALL, "pair drain");
          end
        end
      end
    endtask

    // Descending single units leave leaves of 16 extents. Rewriting all but
    // one unit in 16 at a newer generation leaves one extent a leaf for a
    // drain of the older generation, which then walks one row a window.
    task sparse_walk();
      localparam int COUNT = 128;
      longint    base[8];
      int        leaves[8];
      bit [31:0] stat;
      int        level;
      for (int s = 0; s < 8; s++) base[s] = (longint'(s) + 1) * 64'h1_0000_0000 + 64'h4000;
      for (int k = COUNT - 1; k >= 0; k--)
        for (int s = 0; s < 8; s++) send_list[s].push_back(base[s] + 4 * longint'(k));
      deep_send();
      for (int s = 0; s < 8; s++) bump_gen(s);
      for (int k = COUNT - 1; k >= 0; k--) begin
        if (k % 16 == 7) continue;
        for (int s = 0; s < 8; s++) send_list[s].push_back(base[s] + 4 * longint'(k));
      end
      deep_send();
      for (int s = 0; s < 8; s++) begin
        read_level(s, level, stat);
        leaves[s] = 32 - int'(stat[5:0]);
      end
      drain_group(8'hFF, 8'd1, 0, 1'b0);
      for (int s = 0; s < 8; s++) begin
        drain_rec r;
        r = group_rec[s];
        model.isolated_check(r, "sparse walk");
        if (r != null && r.ended) begin
          longint spent;
          longint limit;
          spent = r.ended_cycle - r.complete_cycle;
          limit = longint'((leaves[s] + 1) * window + 12);
          $display("sparse walk session %0d: %0d leaves, %0d extents, end %0d cycles after the DRAIN write", s, leaves[s], r.extents, spent);
          expect_true(r.extents == COUNT / 16,
                      $sformatf("sparse walk: session %0d sent %0d extents of the older generation, expected %0d (Interface 6.5)",
                                s, r.extents, COUNT / 16));
          expect_true(spent <= limit,
                      $sformatf("sparse walk: drain of session %0d over %0d leaves ended %0d cycles after its DRAIN write, limit %0d (Specification 5.6)",
                                s, leaves[s], spent, limit));
        end
      end
      for (int s = 0; s < 8; s += 2)
        pair_drain(s, s + 1, base[s] + 4 * (COUNT - 16), base[s + 1] + 4 * (COUNT - 16), s % 4 == 0);
    endtask

    // ========================================================================
    // Test: granule doubling, R3, cases (a) and (c) (+test=granule)
    // ========================================================================

    task test_granule();
      drain_rec r;
      int level[2];
      bit [31:0] stat;
      real ratio;
      longint updates;
      longint busy;
      int guard;
      watchdog_cycles = 72000;
      setup_all(8'd0);
      read_width();

      // R3: fill the tree at the rated rate through a doubling
      clear_updates(0);
      clear_updates(1);
      flow_hard(0, 6.0, 64'h0, 64'h1_0000);
      flow_hard(1, 6.0, 64'h0, 64'h1_0000);
      fill_pct = 40;
      traffic = 1'b1;
      guard = 0;
      level[0] = 0;
      level[1] = 0;
      while ((level[0] == 0 || level[1] == 0) && guard < 40) begin
        cycles(300);
        read_level(0, level[0], stat);
        read_level(1, level[1], stat);
        guard++;
      end
      cycles(300);
      flow[0].mode = 0;
      flow[1].mode = 0;
      cycles(250);
      for (int s = 0; s < 2; s++) begin
        read_interval(s, ratio, updates, busy);
        expect_true(updates == longint'(model.ss[s].tracked - upd_base[s]),
                    $sformatf("R3: UPDATES of session %0d reads %0d after %0d TRACKED writes (Interface 4.2)",
                              s, updates, model.ss[s].tracked - upd_base[s]));
        read_level(s, level[s], stat);
        $display("R3 session %0d: BUSY %0d UPDATES %0d ratio %0.3f, granule level %0d, free leaves %0d",
                 s, busy, updates, ratio, level[s], stat[5:0]);
        expect_true(level[s] >= 1, $sformatf("R3: granule of session %0d did not double (free leaves %0d) (Interface 6.2)", s, stat[5:0]));
        expect_true(model.ss[s].dirty == 0, $sformatf("R3: %0d DIRTY acknowledges at the rated rate (Interface 6.3)", model.ss[s].dirty));
      end

      // (c) drain and granule progress while writes hit a single leaf
      flow_hard(0, 6.0, 64'h2345, 24);
      flow[0].strict = 1'b0;
      cycles(200);
      drain(0, model.ss[0].gen, r, 8000);
      expect_true(r != null && r.ended, "(c) drain under writes to a single leaf did not end (Interface 6.5)");
      if (r != null) $display("(c) drain sent %0d extents, %0d units, coarse %0d", r.extents, r.units, r.coarse_seen);
      cycles(300);
      flow[0].mode = 0;
      wait_quiet();
      drain_now(0);
      check_empty_stat(0, "(c) after the slice was emptied");

      // (a) writes merged while the granule engine reworks leaves
      flow_paced(1, 9, 64'h0, 64'h1_0000, 3, 1'b1);
      cycles(900);
      bump_gen(1);
      cycles(400);
      flow[1].mode = 0;
      stop_traffic();
      read_level(1, level[1], stat);
      $display("(a) session 1 before its drain: level %0d, free leaves %0d", level[1], stat[5:0]);
      drain_now(1);
      expect_true(model.pending_units(1) == 0, "(a) written units left after the drain up to the current generation (Interface 6.5)");
      check_empty_stat(1, "(a) after the slice was emptied");

      // Every slice to low water, then drains by generation
      deep_traffic(8'hFF, 520, 1'b1, "low water", 0);

      // Neighbours 64 apart through a doubling
      granule_probes(8'hFF, "probes");

      // Rework of leaves split with their high row kept
      rework_after_splits(8'hFF, "descending splits");

      // Rounding cut at a fence after a doubling
      fence_rounding(8'hFF, "fence rounding");

      // One doubling for writes that coalesce at two units
      single_doubling(0, "single doubling");
    endtask

    // Single units two apart, written in ascending order, use a leaf for
    // every 16 until two leaves are free, where the granule doubles. At two
    // units each later write abuts its neighbour and takes no leaf, so the
    // free leaves stay at two and the level must stay at 1 through the
    // writes and the idle time after them (Specification 5.5).
    task single_doubling(int s, string where);
      localparam int     COUNT = 560;
      localparam int     GAP   = 8;
      localparam longint FIRST = 7000;
      localparam int     READS = 2;
      bit [31:0] stat;
      int        level;

      // One session with 4 KiB LBAs
      model.unsettle(s);
      cycles(14);
      setup_session(s, model.ss[s].nsid, 1'b1, model.ss[s].gen, 1'b1);
      for (int j = 0; j < COUNT; j++) begin
        push_write(s, FIRST + 2 * longint'(j), FIRST + 2 * longint'(j), 1'b1);
        wait_direct_queue();
        cycles(GAP - 1);
      end
      wait_quiet();

      // Level at the end of the writes and through the idle time
      for (int k = 0; k <= READS; k++) begin
        if (k > 0) cycles(1000);
        read_level(s, level, stat);
        $display("%s: session %0d at level %0d with %0d free leaves, %0d cycles after %0d writes", where, s, level, stat[5:0],
                 1000 * k, COUNT);
        expect_true(level == 1 && stat[5:0] == 6'd2,
                    $sformatf("%s: session %0d at granule level %0d with %0d free leaves %0d cycles after %0d units two apart, expected level 1 with 2 free (Interface 6.2, Specification 5.5)",
                              where, s, level, stat[5:0], 1000 * k, COUNT));
      end

      drain_now(s);
      expect_true(model.pending_units(s) == 0,
                  $sformatf("%s: session %0d holds %0d written units after the full drain (Interface 6.5)", where, s, model.pending_units(s)));
      check_empty_stat(s, where);
    endtask

    // ========================================================================
    // Test: clk domain reset, R5 (+test=reset_clk)
    // ========================================================================

    // rst_n low for the given time, asserted at a random point of a clk cycle
    task pulse_rst(real low_ns);
      #($urandom_range(0, 999) * period / 1000.0);
      vif.rst_n = 1'b0;
      #(low_ns);
      vif.rst_n = 1'b1;
    endtask

    // GEN write checked against its PSLVERR by reading it back
    task gen_write_checked(int s, bit [7:0] value, string what);
      bit err;
      bit [31:0] data;
      bit [7:0] old_gen;
      old_gen = model.ss[s].gen;
      set_gen(s, value, err);
      rd(ra(s, O_GEN), data);
      expect_true(data[7:0] == (err ? old_gen : value),
                  $sformatf("%s: GEN write %s PSLVERR left GEN at %0d (Interface 4.3)", what, err ? "with" : "without", data[7:0]));
    endtask

    task random_state(int length);
      for (int s = 0; s < 8; s++) flow_paced(s, 10 + $urandom_range(30), 64'h1000 * s, 4096, 8);
      fill_pct = 70;
      traffic = 1'b1;
      ready_mode = 3;
      cycles(length);
    endtask

    // Marks after the reset (Interface 8.1), checked on some sessions
    task after_clk_reset(string what, bit [7:0] mask);
      drain_rec r;
      stop_traffic();
      ready_mode = 0;
      for (int s = 0; s < 8; s++) begin
        bit was_set;
        if (!mask[s] || !model.ss[s].enable) continue;
        was_set = (model.ss[s].mark == MARK_SET);
        if (model.ss[s].mark != MARK_MAYBE) check_stat(s, was_set, model.ss[s].mark_lo, what, model.ss[s].mark_hi);
        drain(s, model.ss[s].gen, r);
        if (was_set)
          expect_true(r != null && r.wn_seen, $sformatf("%s: first drain of session %0d without the whole-namespace extent (Interface 8.1)", what, s));
        check_stat(s, 1'b0, 8'd0, what);
      end
    endtask

    task test_reset_clk();
      bit err;
      bit [31:0] data;
      bit [7:0] value;
      real step;
      watchdog_cycles = 30000;
      setup_all(8'd3);
      read_width();

      // Reset with extents on the links, port held and streaming
      reset_in_transfer(1'b1, "reset under a held port");
      reset_in_transfer(1'b0, "reset while streaming");

      // R5: rst_n alone at its minimum length in mid-traffic
      random_state(500);
      fork
        pulse_rst(4.0 * period + 0.01);
        begin
          @(posedge vif.rst_n);
          gen_write_checked(0, model.ss[0].gen + 8'd1, "first access after rst_n");
        end
      join
      cycles(100);
      after_clk_reset("rst_n at minimum length", 8'b1000_0011);

      // Writes after the reset: DIRTY up to the mark, tracked after a bump
      random_state(200);
      bump_gen(2);
      bump_gen(3);
      cycles(300);
      stop_traffic();
      drain_sessions(8'b0000_1100);

      // Long rst_n with accesses during it
      random_state(300);
      fork
        pulse_rst(300.0);
        begin
          cycles(40);
          reg_read(ra(1, O_GEN), data, err);
          reg_read(A_STATUS, data, err);
          reg_write(ra(1, O_NSID), 32'h1234_5678, err);
          expect_true(err, "NSID write during rst_n completed without PSLVERR (Interface 4.3)");
        end
      join
      cycles(100);
      rd(ra(1, O_NSID), data);
      after_clk_reset("long rst_n", 8'b0001_0010);

      // First command, accesses during the reset, every cycle of a GEN write
      first_command_after_reset("first command after rst_n");
      clk_reset_errors("access during rst_n");
      clk_reset_sweep("rst_n across a GEN write");
      step = 9.4 + 0.05 * (seed % 7);

      // Sweep across a DRAIN write
      stop_traffic();
      for (int k = 0; k < 4; k++) begin
        drain_rec r;
        for (int j = 0; j < 20; j++) paced_write(3, 64'h100 + 2 * j, 64'h100 + 2 * j);
        wait_quiet();
        fork
          begin
            drain_busy[3] = 1'b1;
            drain_start(3, model.ss[3].gen, r, err);
            if (r != null && !err && !r.aborted) drain_finish(r, r.reset_hit ? 600 : 3000);
            drain_busy[3] = 1'b0;
          end
          begin
            wait (vif.psel && vif.pwrite && vif.paddr == ra(3, O_DRAIN));
            #(step * 2.0 * k);
            pulse_rst(5.0 * period);
          end
        join
        cycles(40);
        rd(ra(3, O_DRAIN), data);
        after_clk_reset($sformatf("drain sweep %0d", k), 8'b0000_1000);
      end

      // Reset between two edges with both ports busy
      reset_at_open_ports("rst_n at open ports");
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);
    endtask

    // A command is offered in every cycle and a beat of session 0 waits at
    // the held report port when rst_n falls between two clk edges, at a
    // different point of the cycle each round. The assertion in the
    // testbench top checks cmd_ready, ack_valid and rpt_tvalid at every edge
    // of the reset.
    task reset_at_open_ports(string where);
      localparam int ROUNDS = 6;
      drain_rec r;
      bit       err;
      int       waited;
      int       errors;
      stop_traffic();
      foreach (flow[s]) flow[s].mode = 0;
      errors = model.errors;
      for (int k = 0; k < ROUNDS; k++) begin
        // A newer generation, so that the mark of the last reset absorbs none of the writes
        bump_gen(0);
        for (int j = 0; j < 8; j++) push_write(0, 64'h9_0000 + 4 * longint'(j), 64'h9_0000 + 4 * longint'(j), 1'b1);
        wait_quiet();

        // Beat held at the port, commands on every cycle
        ready_mode = 2;
        drain_busy[0] = 1'b1;
        drain_start(0, model.ss[0].gen, r, err);
        fill_pct = 100;
        traffic = 1'b1;
        waited = 0;
        do begin
          @(posedge vif.clk);
          #(period * 0.5);
          waited++;
        end while (!vif.rpt_tvalid && waited < 200);
        expect_true(vif.rpt_tvalid && vif.cmd_ready && vif.cmd_valid,
                    $sformatf("%s: round %0d found rpt_tvalid %0b, cmd_valid %0b and cmd_ready %0b before the reset, expected all high",
                              where, k, vif.rpt_tvalid, vif.cmd_valid, vif.cmd_ready));

        // rst_n for four cycles from a point inside the cycle
        @(posedge vif.clk);
        #((real'(k) + 0.3) * period / real'(ROUNDS));
        vif.rst_n = 1'b0;
        #(4.0 * period + 0.01);
        vif.rst_n = 1'b1;
        cycles(30);

        traffic = 1'b0;
        fill_pct = 0;
        ready_mode = 0;
        if (r != null && !err) drain_finish(r, 100);
        drain_busy[0] = 1'b0;
        wait_quiet();
      end
      $display("%s: %0d failures over %0d resets", where, model.errors - errors, ROUNDS);
    endtask

    // Sessions 0, 1 and 3 drain 48 extents each, 0 and 3 through the
    // feedthroughs, when rst_n falls. With hold set the port is held low
    // from the requests until 60 cycles after the reset, so the buffers on
    // every link are full; otherwise the links are streaming. A reset ends
    // the drains without end markers, so the port must offer no beat until
    // the next DRAIN write, and every slice starts empty with its mark set
    // at the session's generation (Interface 8.1).
    task reset_in_transfer(bit hold, string where);
      localparam bit [7:0] MASK = 8'b0000_1011;
      localparam int COUNT = 48;
      drain_rec  r[8];
      bit        err;
      bit [31:0] data;
      int        offered;
      // A newer generation, so that the marks of earlier resets absorb none of the writes
      for (int s = 0; s < 8; s++) begin
        if (!MASK[s]) continue;
        bump_gen(s);
        for (int k = 0; k < COUNT; k++) send_list[s].push_back(64'h8_0000 + 64'h1000 * s + 4 * longint'(k));
      end
      deep_send();

      // Requests under a held port, then the reset
      ready_mode = 2;
      for (int s = 0; s < 8; s++) begin
        r[s] = null;
        if (!MASK[s]) continue;
        drain_busy[s] = 1'b1;
        drain_start(s, model.ss[s].gen, r[s], err);
        if (err) r[s] = null;
      end
      if (!hold) ready_mode = 0;
      cycles(hold ? 40 : 12);
      pulse_rst(5.0 * period);
      offered = 0;
      for (int k = 0; k < 200; k++) begin
        if (k == 60) ready_mode = 0;
        @(posedge vif.clk);
        #(period * 0.5);
        if (vif.rpt_tvalid) offered++;
      end
      expect_true(offered == 0, $sformatf("%s: rpt_tvalid high in %0d of 200 cycles after rst_n with no drain requested (Interface 3.4, 8.1)",
                                          where, offered));
      for (int s = 0; s < 8; s++) begin
        if (!MASK[s]) continue;
        if (r[s] != null) drain_finish(r[s], 100);
        drain_busy[s] = 1'b0;
      end

      // Slices after the reset
      for (int s = 0; s < 8; s++) begin
        drain_rec after;
        bit [31:0] stat;
        if (!MASK[s]) continue;
        rd(ra(s, O_DRAIN), data);
        expect_true(data[8:0] == 9'd0, $sformatf("%s: DRAIN of session %0d reads %03h after rst_n, reset value 0 (Interface 4.2, 8.1)",
                                                 where, s, data[8:0]));
        rd(ra(s, O_STAT), stat);
        expect_true(stat[5:0] == 6'd32 && stat[11:8] == 4'd0 && stat[16] && stat[31:24] == model.ss[s].gen,
                    $sformatf("%s: STAT of session %0d reads %08h after rst_n, expected 32 free leaves, level 0 and the mark at generation %0d (Interface 6.4, 8.1)",
                              where, s, stat, model.ss[s].gen));
        drain(s, model.ss[s].gen, after);
        expect_true(after != null && after.ended && after.wn_seen && after.extents == 0,
                    $sformatf("%s: first drain of session %0d after rst_n sent %0d extents and %0s whole-namespace extent, expected that extent alone (Interface 8.1)",
                              where, s, after == null ? -1 : after.extents, (after != null && after.wn_seen) ? "its" : "no"));
      end
    endtask

    // ========================================================================
    // Test: APB reset and both resets, R5, case (b) (+test=reset_apb)
    // ========================================================================

    task pulse_presetn(real low_ns);
      #($urandom_range(0, 999) / 100.0);
      vif.presetn = 1'b0;
      #(low_ns);
      vif.presetn = 1'b1;
    endtask

    // Setup of some sessions back at its reset values (Interface 8.1)
    task check_setup_reset(string what, bit [7:0] mask);
      bit [31:0] data;
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        rd(ra(s, O_CTRL), data);
        expect_true(data[1:0] == 0 && data[8] == 0, $sformatf("%s: CTRL of session %0d reads %08h (Interface 8.1)", what, s, data));
        rd(ra(s, O_NSID), data);
        expect_true(data == 0, $sformatf("%s: NSID of session %0d reads %08h (Interface 8.1)", what, s, data));
        rd(ra(s, O_GEN), data);
        expect_true(data == 0, $sformatf("%s: GEN of session %0d reads %08h (Interface 8.1)", what, s, data));
      end
    endtask

    // (b) after the setup reset: new namespace IDs, generation 0, old extents gone
    task reenable_and_check(string what, bit [7:0] mask);
      drain_rec r;
      setup_sessions(mask, 8'd0, 32'h0000_0200);
      for (int s = 0; s < 8; s++) if (mask[s]) paced_write(s, 64'h1004 + s, 64'h1004 + s);
      wait_quiet();
      for (int s = 0; s < 8; s++) begin
        if (!mask[s]) continue;
        drain(s, 8'd0, r);
        expect_true(r != null && r.extents == 1 && !r.wn_seen,
                    $sformatf("%s: session %0d drain up to 0 reported %0d extents, expected the new write alone (Interface 6.6)",
                              what, s, r == null ? -1 : r.extents));
      end
    endtask

    task test_reset_apb();
      bit err;
      bit [31:0] data;
      bit [31:0] old_nsid[8];
      drain_rec r;
      real step;
      watchdog_cycles = 20000;
      setup_all(8'd4);
      read_width();

      // R5: presetn alone at its minimum length in mid-traffic, one drain stalled
      for (int k = 0; k < 80; k++) paced_write(0, 64'h1000 + 2 * k, 64'h1000 + 2 * k);
      wait_quiet();
      random_state(300);
      ready_mode = 2;
      drain_busy[0] = 1'b1;
      drain_start(0, model.ss[0].gen, r, err);
      cycles(100);
      foreach (old_nsid[s]) old_nsid[s] = model.ss[s].nsid;
      fork
        pulse_presetn(20.0 + 0.01);
        begin
          @(posedge vif.presetn);
          reg_write(ra(0, O_NSID), 32'h0000_ABCD, err);
          if (!err) model.set_nsid(0, 32'h0000_ABCD);
          rd(ra(0, O_NSID), data);
          expect_true(data == 32'h0000_ABCD, "NSID write in the first pclk cycle after presetn was lost (Interface 8.2)");
        end
        begin
          int low;
          low = 0;
          @(negedge vif.presetn);
          repeat (60) begin
            @(posedge vif.clk);
            if (!vif.cmd_ready) low++;
          end
          expect_true(low == 0, $sformatf("cmd_ready low in %0d of 60 cycles from presetn alone (Interface 3.2, 8.1)", low));
        end
      join
      cycles(100);
      ready_mode = 0;
      drain_finish(r, 3000);
      drain_busy[0] = 1'b0;
      expect_true(r.ended, "drain in progress at presetn did not end with its end marker (Interface 6.6, 8.1)");
      stop_traffic();
      check_all_disabled("presetn at minimum length", old_nsid);
      wr(ra(0, O_NSID), 32'h0);
      model.set_nsid(0, 32'h0);
      check_setup_reset("presetn at minimum length", 8'b1000_0001);
      reenable_and_check("after presetn", 8'b0000_0011);

      // Every pclk cycle of a GEN write
      apb_reset_sweep("presetn across a GEN write");
      setup_sessions(8'b0000_1100, 8'd2, 32'h0000_7000);
      step = 17.3 + 0.07 * (seed % 5);

      // Both resets together, one longer, either ending first
      for (int k = 0; k < 2; k++) begin
        random_state(150);
        fork
          begin
            bit e;
            set_gen(1, model.ss[1].gen + 8'd1, e);
          end
          begin
            wait (vif.psel && vif.pwrite && vif.paddr == ra(1, O_GEN));
            #(step * 1.7 * k);
            fork
              pulse_rst(k % 2 == 0 ? 4.0 * period + 0.01 : 60.0);
              pulse_presetn(k % 2 == 0 ? 40.0 : 20.01);
            join
          end
        join
        stop_traffic();
        ready_mode = 0;
        check_setup_reset($sformatf("both resets %0d", k), 8'd1 << (k + 2));
        for (int s = 1; s < 8; s += 7) begin
          rd(ra(s, O_STAT), data);
          expect_true(data[23:0] == 24'd32, $sformatf("both resets %0d: STAT of session %0d reads %08h (Interface 8.1)", k, s, data));

        end
        if (k == 1) reenable_and_check("after both resets", 8'b0100_0010);
        else setup_sessions(8'd1 << (2 * k + 1), 8'(k + 1), 32'(k << 8));
      end

      // Both at their minimum length
      both_resets_at_minimum(1'b1, "both resets at minimum length, rst_n last");
      both_resets_at_minimum(1'b0, "both resets at minimum length, presetn last");
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);
    endtask

    // ========================================================================
    // Directed reset cases, R5
    // ========================================================================

    // Both resets at their minimum length after a start from the state that
    // the simulator gives. rst_n is asserted while presetn is low and ends
    // first or last. Checking starts as rst_n rises, so that a register
    // without reset that still holds its start value shows at the ports.
    task power_on_minimum(bit apb_last);
      cycles(10);
      fork
        begin
          vif.presetn = 1'b0;
          #(20.01);
          vif.presetn = 1'b1;
        end
        begin
          #(apb_last ? 3.1 : 16.9);
          vif.rst_n = 1'b0;
          #(4.0 * period + 0.01);
          vif.rst_n = 1'b1;
          checking = 1'b1;
        end
      join
    endtask

    // No APB access may complete at a pclk edge after one at which presetn
    // was low, because the slave was in reset at that edge (Interface 8.1)
    task watch_apb_reset();
      bit low_before;
      low_before = 1'b0;
      forever begin
        @(negedge vif.pclk);
        #4.5;
        if (checking && low_before && vif.pready)
          expect_true(1'b0, "pready high at the pclk edge after one with presetn low (Interface 8.1)");
        low_before = !vif.presetn;
      end
    endtask

    task wait_clk_up();
      while (!vif.rst_n || !vif.cmd_ready) @(posedge vif.clk);
      cycles(2);
    endtask

    // Read retried where it meets the end of a clk domain reset
    task read_after_reset(input bit [11:0] addr, output bit [31:0] data);
      bit err;
      for (int k = 0; k < 4; k++) begin
        apb_read_raw(addr, data, err);
        if (!err) return;
      end
      expect_true(1'b0, $sformatf("read of %03h ended with PSLVERR four times after the reset (Interface 4.3)", addr));
    endtask

    // Each session's old namespace ID on the command port
    task send_old_nsids(bit [31:0] old_nsid[8]);
      for (int s = 0; s < 8; s++) push_raw(make_cmd(old_nsid[s], 64'h40 * s, 16'd7), -1);
      wait_direct();
    endtask

    // A matched write waits on the port through rst_n at its minimum length.
    // It must be taken at the first edge with cmd_ready high, at most five
    // edges after rst_n rises, and be acknowledged DIRTY under the mark that
    // the reset raised. Every enabled session then holds the mark at its own
    // generation in an empty slice, and a disabled one holds no mark.
    task first_command_after_reset(string where);
      localparam int SESSION = 6;
      int        dirty_before;
      longint    taken_before;
      int        waited;
      bit [31:0] data;
      stop_traffic();
      ready_mode = 0;
      dirty_before = model.ss[SESSION].dirty;
      taken_before = accepted;
      fork
        pulse_rst(4.0 * period + 0.01);
        begin
          @(negedge vif.rst_n);
          while (vif.cmd_ready) @(posedge vif.clk);
          push_write(SESSION, 64'h2_0000, 64'h2_0003);
        end
      join

      // Acceptance and acknowledge
      waited = 0;
      while (accepted == taken_before && waited < 12) begin
        @(posedge vif.clk);
        waited++;
      end
      expect_true(accepted > taken_before && last_accept_cycle <= rst_rise_cycle + 5,
                  $sformatf("%s: the write held through rst_n was not taken within 5 edges of the rise of rst_n (Interface 8.2)", where));
      waited = 0;
      while (model.ss[SESSION].dirty == dirty_before && waited < 12) begin
        @(posedge vif.clk);
        waited++;
      end
      expect_true(model.ss[SESSION].dirty == dirty_before + 1,
                  $sformatf("%s: the write held through rst_n was not acknowledged DIRTY within 11 edges (Interface 5.2, 8.1)", where));

      // Slices after the reset
      for (int s = 0; s < 8; s++) begin
        rd(ra(s, O_STAT), data);
        if (model.ss[s].enable)
          expect_true(data[16] && data[31:24] == model.ss[s].gen && data[11:0] == 12'd32,
                      $sformatf("%s: STAT of enabled session %0d reads %08h, expected the mark at generation %0d, level 0 and 32 free leaves (Interface 6.4, 8.1)",
                                where, s, data, model.ss[s].gen));
        else
          expect_true(data[23:0] == 24'd32,
                      $sformatf("%s: STAT of disabled session %0d reads %08h, expected no mark, level 0 and 32 free leaves (Interface 8.1)", where, s, data));
      end
    endtask

    // Every clk domain register of one session is written during a long
    // rst_n. Each write must end with PSLVERR and leave no trace, while ID
    // and STATUS answer without it.
    task clk_reset_errors(string where);
      localparam int SESSION = 5;
      bit        err;
      bit [31:0] data;
      bit [31:0] nsid;
      bit [7:0]  gen;
      bit        lba4k;
      stop_traffic();
      nsid = model.ss[SESSION].nsid;
      gen = model.ss[SESSION].gen;
      lba4k = model.ss[SESSION].lba4k;
      fork
        pulse_rst(560.0);
        begin
          @(negedge vif.rst_n);
          cycles(8);
          reg_write(ra(SESSION, O_CTRL), {30'd0, !lba4k, 1'b0}, err);
          reg_write(ra(SESSION, O_NSID), ~nsid, err);
          reg_write(ra(SESSION, O_GEN), {24'd0, gen + 8'd9}, err);
          reg_write(ra(SESSION, O_DRAIN), {24'd0, gen}, err);
          reg_write(ra(SESSION, O_UPDATES), 32'd0, err);
          reg_read(A_ID, data, err);
          reg_read(A_STATUS, data, err);
          expect_true(err || !data[0] || vif.rst_n,
                      $sformatf("%s: STATUS bit 0 reads 1 while the clk domain is in reset (Interface 4.2)", where));
          expect_true(!vif.rst_n, $sformatf("%s: the accesses outlasted rst_n", where));
        end
      join

      // No write took effect
      wait_clk_up();
      read_after_reset(ra(SESSION, O_CTRL), data);
      expect_true(data[0] && data[1] == lba4k && data[8],
                  $sformatf("%s: CTRL of session %0d reads %08h after a write during rst_n (Interface 4.3)", where, SESSION, data));
      read_after_reset(ra(SESSION, O_NSID), data);
      expect_true(data == nsid,
                  $sformatf("%s: NSID of session %0d reads %08h, %08h before a write during rst_n (Interface 4.3)", where, SESSION, data, nsid));
      read_after_reset(ra(SESSION, O_GEN), data);
      expect_true(data[7:0] == gen,
                  $sformatf("%s: GEN of session %0d reads %0d, %0d before a write during rst_n (Interface 4.3)", where, SESSION, data[7:0], gen));
      read_after_reset(ra(SESSION, O_DRAIN), data);
      expect_true(data[8:0] == 9'd0,
                  $sformatf("%s: DRAIN of session %0d reads %03h after a write during rst_n (Interface 4.3)", where, SESSION, data[8:0]));
    endtask

    // Undisturbed GEN write, timed from its setup phase to pready
    task timed_gen_bump(int s, output real length);
      real first;
      fork
        bump_gen(s);
        begin
          wait (vif.psel);
          first = $realtime;
          wait (vif.pready);
          length = $realtime - first;
        end
      join
    endtask

    // rst_n at its minimum length, asserted at a series of offsets into a GEN
    // write. The clk half holds the request only in the last two pclk cycles
    // before pready, so the offsets step by one clk cycle from 18 cycles
    // before pready to three after, and by one pclk cycle over the rest of the
    // write, where the reset ends before the request reaches clk or comes
    // after the write has been performed. The write must either end with
    // PSLVERR and leave GEN as it was, or end without it and have taken
    // effect.
    task clk_reset_sweep(string where);
      localparam int SESSION = 2;
      localparam int DENSE_FROM = 18;
      localparam int DENSE_TO = -3;
      real       length;
      int        ready_at;
      int        offsets[$];
      int        refused;
      bit        err;
      bit [7:0]  old_gen;
      bit [7:0]  value;
      bit [31:0] data;
      stop_traffic();

      // Undisturbed write, setup phase to pready
      timed_gen_bump(SESSION, length);
      ready_at = int'($floor(length / period));
      for (int k = 0; k < ready_at - DENSE_FROM; k += 9) offsets.push_back(k);
      for (int k = ready_at - DENSE_FROM; k <= ready_at - DENSE_TO; k++) offsets.push_back(k);
      for (int k = ready_at - DENSE_TO + 9; k <= ready_at + 10; k += 9) offsets.push_back(k);
      watchdog_cycles += 150 * offsets.size();

      refused = 0;
      foreach (offsets[i]) begin
        old_gen = model.ss[SESSION].gen;
        value = old_gen + 8'd1;
        fork
          set_gen(SESSION, value, err);
          begin
            wait (vif.psel);
            #((offsets[i] + 0.37) * period);
            vif.rst_n = 1'b0;
            #(4.0 * period + 0.01);
            vif.rst_n = 1'b1;
          end
        join
        wait_clk_up();
        read_after_reset(ra(SESSION, O_GEN), data);
        expect_true(data[7:0] == (err ? old_gen : value),
                    $sformatf("%s: rst_n %0d clk cycles into the write: GEN write %s PSLVERR left GEN at %0d, %0d before (Interface 4.3)",
                              where, offsets[i], err ? "with" : "without", data[7:0], old_gen));
        if (err) refused++;
        if (verbose) $display("%s: offset %0d %s", where, offsets[i], err ? "PSLVERR" : "taken");
      end
      $display("%s: %0d offsets over %0.1f ns, %0d writes ended with PSLVERR", where, offsets.size(), length, refused);
      expect_true(refused > 0 && refused < offsets.size(),
                  $sformatf("%s: %0d of %0d writes ended with PSLVERR, so the sweep missed the handshake", where, refused, offsets.size()));
    endtask

    // presetn at its minimum length, asserted in each pclk cycle of a GEN
    // write and later in the clk cycle each time. Both halves of the bridge
    // must be idle again, so that an NSID write in the first pclk cycle after
    // the reset lands, and GEN must read its reset value.
    task apb_reset_sweep(string where);
      localparam int SESSION = 3;
      real       length;
      int        steps;
      bit        err;
      bit        landed;
      bit [31:0] value;
      bit [31:0] data;
      stop_traffic();
      timed_gen_bump(SESSION, length);
      steps = int'($ceil(length / 10.0)) + 1;

      for (int k = 0; k <= steps; k++) begin
        int s;
        s = k % 8;
        value = 32'h0005_0000 + 32'(k);
        landed = 1'b0;
        fork
          begin
            bit e;
            set_gen(SESSION, model.ss[SESSION].gen + 8'd1, e);
          end
          begin
            wait (vif.psel);
            #(10.0 * k + 0.29 * period * (k % 4));
            vif.presetn = 1'b0;
            #(20.01);
            vif.presetn = 1'b1;
            reg_write(ra(s, O_NSID), value, err);
            landed = !err;
          end
        join
        expect_true(landed, $sformatf("%s: presetn %0d pclk cycles into a GEN write: the next NSID write ended with PSLVERR (Interface 8.2)", where, k));
        if (landed) model.set_nsid(s, value);
        rd(ra(s, O_NSID), data);
        expect_true(data == value,
                    $sformatf("%s: presetn %0d pclk cycles into a GEN write: NSID of session %0d reads %08h after writing %08h in the first pclk cycle (Interface 8.2)",
                              where, k, s, data, value));
        rd(ra(SESSION, O_GEN), data);
        expect_true(data == 0,
                    $sformatf("%s: presetn %0d pclk cycles into a GEN write: GEN of session %0d reads %0d, reset value 0 (Interface 8.1)", where, k, SESSION, data));
      end
      $display("%s: %0d offsets over %0.1f ns", where, steps + 1, length);
    endtask

    // After presetn alone, every session is disabled in the register view and
    // at the command port, where the namespace IDs held before the reset
    // match nothing
    task check_all_disabled(string where, bit [31:0] old_nsid[8]);
      bit [31:0] data;
      send_old_nsids(old_nsid);
      for (int s = 0; s < 8; s++) begin
        rd(ra(s, O_CTRL), data);
        expect_true(data[9:0] == 0,
                    $sformatf("%s: CTRL of session %0d reads %08h, expected enable, lba_4k, active and clearing clear (Interface 6.6, 8.1)", where, s, data));
      end
      rd(A_STATUS, data);
      expect_true(data[0] && data[15:8] == 0,
                  $sformatf("%s: STATUS reads %08h, expected the clk domain up and no drain active (Interface 4.2, 8.1)", where, data));
    endtask

    // presetn and rst_n together, each at its minimum length, with rst_n
    // ending first or last, from traffic. An NSID write starts in the first
    // pclk cycle after presetn. Every session must then be disabled, at the
    // command port and, with rst_n last, in CTRL, with an empty slice and no
    // mark.
    task both_resets_at_minimum(bit rst_last, string where);
      localparam int SESSION = 4;
      bit        err;
      bit [31:0] data;
      bit [31:0] old_nsid[8];
      random_state(150);
      foreach (old_nsid[s]) old_nsid[s] = model.ss[s].nsid;
      fork
        begin
          vif.presetn = 1'b0;
          #(20.01);
          vif.presetn = 1'b1;
          reg_write(ra(SESSION, O_NSID), 32'h0006_0004, err);
          if (!err) model.set_nsid(SESSION, 32'h0006_0004);
        end
        begin
          #(rst_last ? 16.5 : 2.5);
          vif.rst_n = 1'b0;
          #(4.0 * period + 0.01);
          vif.rst_n = 1'b1;
        end
      join
      stop_traffic();
      ready_mode = 0;
      send_old_nsids(old_nsid);
      for (int s = 0; s < 8; s++) begin
        if (rst_last) begin
          rd(ra(s, O_CTRL), data);
          expect_true(data[9:0] == 0, $sformatf("%s: CTRL of session %0d reads %08h, expected 0 in bits 9:0 (Interface 8.1)", where, s, data));
        end
        rd(ra(s, O_STAT), data);
        expect_true(data[23:0] == 24'd32,
                    $sformatf("%s: STAT of session %0d reads %08h, expected no mark, level 0 and 32 free leaves (Interface 8.1)", where, s, data));
      end
      rd(ra(SESSION, O_NSID), data);
      expect_true(data == (err ? 32'd0 : 32'h0006_0004),
                  $sformatf("%s: NSID of session %0d reads %08h after a write %s PSLVERR in the first pclk cycle (Interface 4.3, 8.2)",
                            where, SESSION, data, err ? "with" : "without"));
    endtask

    // ========================================================================
    // Test: random traffic, setup changes and drains (+test=random)
    // ========================================================================

    task test_random();
      int action;
      int s;
      bit [31:0] data;
      watchdog_cycles = 22000;
      running = 0;
      setup_all(8'($urandom_range(1, 50)));
      read_width();
      deep_traffic(8'hFF, 64, 1'b0, "deep random");
      for (int k = 0; k < 8; k++) begin
        case ($urandom_range(3))
          0: begin
            flow_hard(k, 4.0 + real'($urandom_range(3)), 64'h1_0000 * $urandom_range(3), 1 << $urandom_range(8, 14));
            flow[k].strict = 1'b0;
          end
          1: flow_paced(k, 8 + $urandom_range(40), 64'h1_0000 * $urandom_range(3), 1 << $urandom_range(8, 16), 1 + $urandom_range(24));
          2: flow_paced(k, 30 + $urandom_range(80), REGION * $urandom_range(1, 3) - 64'h800, 64'h1000, 1 + $urandom_range(40));
          default: flow[k].mode = 0;
        endcase
      end
      fill_pct = $urandom_range(20, 100);
      traffic = 1'b1;
      for (int step = 0; step < 5; step++) begin
        cycles($urandom_range(100, 400));
        action = $urandom_range(19);
        s = $urandom_range(7);
        model.now = $realtime;
        case (action)
          0, 1, 2, 3, 4: begin
            if (!drain_busy[s] && model.ss[s].enable) begin
              fork
                automatic int k = s;
                automatic bit [7:0] limit = model.ss[s].gen - 8'($urandom_range(1));
                begin
                  drain_rec r;
                  running++;
                  drain(k, limit, r);
                  running--;
                end
              join_none
            end
          end
          5, 6: bump_gen(s);
          7: begin
            ready_mode = ($urandom_range(2) == 2) ? 3 : $urandom_range(1);
            ready_pct = $urandom_range(10, 90);
          end
          8: begin
            while (drain_busy[s]) @(posedge vif.clk);
            set_ctrl(s, 1'b0, model.ss[s].lba4k);
            cycles($urandom_range(0, 40));
            if ($urandom_range(1)) set_nsid(s, pick_nsid(s) ^ 32'($urandom_range(255) << 8));
            set_ctrl(s, 1'b1, $urandom_range(1));
          end
          9: set_nsid(s, pick_nsid(s) ^ 32'($urandom_range(255) << 8));
          10: if (model.ss[s].enable) set_ctrl(s, 1'b1, !model.ss[s].lba4k);
          11: wr(ra(s, O_UPDATES), 32'd0);
          12: begin
            rd(ra(s, O_STAT), data);
            rd(A_STATUS, data);
          end
          13: flow_paced(s, 8 + $urandom_range(40), 64'h1_0000 * $urandom_range(3), 1 << $urandom_range(8, 16), 1 + $urandom_range(24));
          14: begin
            flow_hard(s, 4.0 + real'($urandom_range(4)), 64'h1_0000 * $urandom_range(3), 1 << $urandom_range(8, 14));
            flow[s].strict = 1'b0;
          end
          15: flow[s].mode = 0;
          16: fill_pct = $urandom_range(0, 100);
          17: for (int j = 0; j < 30; j++) push_write(s, 64'h7_0000 + 2 * j, 64'h7_0000 + 2 * j);
          default: if (!drain_busy[s] && model.ss[s].enable) drain_now(s);
        endcase
      end
      ready_mode = 0;
      while (running > 0) @(posedge vif.clk);
      stop_traffic();
      drain_groups(8'hFF, 8'd0, 1'b0);
      for (int k = 0; k < 8; k++) begin
        expect_true(model.pending_units(k) == 0 || !model.ss[k].enable,
                    $sformatf("session %0d holds %0d written units after the final drain (Interface 6.5)", k, model.pending_units(k)));
      end
      $display("random: %0d commands, %0d beats, %0d complete drain checks, %0d run checks, %0d skipped",
               accepted, model.beats, model.full_checks, model.run_checks, model.skipped_checks);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task watchdog();
      forever begin
        @(posedge vif.clk);
        if (cycle > watchdog_cycles) begin
          model.now = $realtime;
          model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    task run();
      real offset;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period));
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      model = new();
      model.verbose = verbose;

      apb_lock = new(1);
      foreach (q_est[i]) begin
        q_est[i] = 0.0;
        server[i] = 0;
        upd_base[i] = 0;
        cleared[i] = 1'b0;
        next_due[i] = 0;
        drain_busy[i] = 1'b0;
        flow[i].mode = 0;
        flow[i].strict = 1'b0;
        flow[i].target = 0.0;
        flow[i].gap = 1;
        flow[i].base = 0;
        flow[i].span = 1;
        flow[i].max_units = 1;
        flow[i].pattern = 0;
        flow[i].stride = 1;
        flow[i].cursor = 0;
      end

      // pclk phase is not a multiple of the clk period
      offset = 0.31 + (seed * 2.713) - 9.0 * $floor((seed * 2.713) / 9.0);
      if (offset - period * $floor(offset / period) < 0.1) offset += 0.37;
      pclk_offset = offset;
      start_high = $test$plusargs("min_reset");
      if (start_high) begin
        vif.rst_n = 1'b1;
        vif.presetn = 1'b1;
      end else begin
        rst_fall.push_back(0.0);
        rst_rise.push_back(1.0e30);
      end

      fork
        run_clk();
        run_pclk();
        cycle_loop();
        watchdog();
        watch_rst();
        watch_presetn();
        watch_apb_reset();
      join_none

      // Both resets from time zero, or at their minimum length after a
      // start from the state that the simulator gives
      if (start_high) begin
        power_on_minimum(test_name == "reset_apb");
      end else begin
        #(100.0 + 0.137 * (seed % 13));
        vif.rst_n = 1'b1;
        #(23.0);
        vif.presetn = 1'b1;
      end
      cycles(20);
      checking = 1'b1;
      $display("test %s seed %0d: clk %0.4f ns, pclk phase %0.3f ns", test_name, seed, period, pclk_offset);

      case (test_name)
        "workload":  test_workload();
        "ack":       test_ack();
        "regs":      test_regs();
        "drain":     test_drain();
        "stall":     test_stall();
        "rate":      test_rate();
        "granule":   test_granule();
        "reset_clk": test_reset_clk();
        "reset_apb": test_reset_apb();
        "random":    test_random();
        default:     model.fail($sformatf("unknown test %s", test_name));
      endcase

      cycles(50);
      model.now = $realtime;
      if (model.expq.size() > 0) model.fail($sformatf("%0d commands never acknowledged", model.expq.size()));
      foreach (model.ss[s]) begin
        if (model.ss[s].drain != null) model.fail($sformatf("drain of session %0d never ended", s));
      end
      $display("%0d cycles, %0d commands, %0d acknowledges, matched latency %0d", cycle, accepted, model.acks, model.lat_matched);
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", model.errors);
      end
      $finish;
    endtask

  endclass

endpackage
