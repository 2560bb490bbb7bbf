// Bench environment of akure_mce: port models, reference checks and tests
`timescale 1ns/1ps

interface akure_mce_bus;
  logic clk;
  logic aclk;
  longint cyc;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic host_in_valid = 1'b0;
  logic host_in_ready;
  logic [511:0] host_in_data = '0;
  logic host_in_first = 1'b0;
  logic host_in_last = 1'b0;
  logic [127:0] host_in_desc = '0;
  logic [63:0] host_in_pi = '0;
  logic host_ack_valid;
  logic host_ack_ready = 1'b0;
  logic [15:0] host_ack_tag;
  logic [2:0] host_ack_queue;
  logic [1:0] host_ack_status;
  logic cache_wr_valid;
  logic cache_wr_ready = 1'b0;
  logic [23:0] cache_wr_addr;
  logic [511:0] cache_wr_data;
  logic link_tx_valid;
  logic [511:0] link_tx_data;
  logic [127:0] link_tx_side;
  logic link_tx_credit = 1'b0;
  logic link_rx_valid = 1'b0;
  logic [127:0] link_rx_msg = '0;
  logic link_rx_credit;
  logic replay_valid;
  logic replay_ready = 1'b0;
  logic [127:0] replay_desc;
  logic failover_req = 1'b0;
  logic failover_active;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [575:0] pass_in = '0;
  logic [575:0] pass_out;
endinterface

package akure_mce_tb_env;
  import akure_mce_tb_pkg::*;

  class mce_env;

    virtual akure_mce_bus vif;

    function new(virtual akure_mce_bus vif);
      this.vif = vif;
    endfunction

    // Run settings
    string test_name = "workload";
    int unsigned seed = 1;
    bit trace = 1'b0;
    real period_ns = 0.851;

    // Clocks
    longint now = 1;


    // Failure reporting
    int errors = 0;

    function automatic void fail(string msg);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, msg);
      if (errors >= 40) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    function automatic void note(string msg);
      $display("NOTE cycle %0d: %s", now, msg);
    endfunction

    task automatic finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    task automatic watchdog();
      real limit_us;
      limit_us = 150.0;
      void'($value$plusargs("watchdog_us=%f", limit_us));
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
      finish_run();
    endtask

    // --------------------------------------------------------------------------
    // Bench state

    bit checks_on = 1'b0;
    // Set in test mode and cleared by the next AXI reset: the AXI registers
    // hold scan data until then.
    bit axi_scan_data = 1'b0;

    // Reset tracking (cycles of the edge that first sees the new level)
    longint core_fall = -1;
    longint core_rise = -1;
    longint axi_fall = -1;
    longint axi_rise = -1;

    // Writes
    int unsigned next_id = 1;
    host_write all_writes [int];
    host_write by_tag [int];
    host_write host_q [$];
    host_write host_cur;
    bit host_busy = 1'b0;
    int host_beat;
    bit host_hold_valid;
    bit host_pause = 1'b0;
    int host_valid_pct = 100;
    host_write open_good [$];
    host_write tx_expect [$];
    host_write tx_cur;
    bit tx_busy = 1'b0;
    int tx_beat;
    host_write cache_q [$];
    host_write cache_cur;
    bit cache_busy = 1'b0;
    int cache_beat;
    int entry_id [64];
    host_write held_acks [$];
    int lseq [512];
    int staged;
    longint beats_accepted = 0;
    int writes_sent = 0;
    int hacks_ok = 0;
    int hacks_total = 0;
    int status3_seen = 0;
    int max_send_delay = 0;

    // Ready patterns and the switch
    int cache_ready_pct = 100;
    int hack_ready_pct = 100;
    int replay_ready_pct = 100;
    bit cache_stall = 1'b0;
    bit hack_stall = 1'b0;
    int credit_lo = 2;
    int credit_hi = 8;
    bit credit_hold = 1'b0;
    int credit_allow = 0;
    longint credit_due [$];
    longint credits_given = 0;
    longint link_cycles = 0;
    ack_mode_e ack_mode = ACK_RANDOM;
    int ack_lo = 10;
    int ack_hi = 60;
    int ack_fixed = 64 * OWT_ENTRIES;

    // Link epoch, sequence and peer-log bookkeeping
    // The power-on reset also asserts the core reset, so the epoch is 1 after it
    int epoch = -1;
    int epoch_por = 1;
    // Our LINK_RESET tag, the peer's last tag, and whether the peer's first HELD carries a wrong tag
    int our_tag = -1;
    int peer_tag = 0;
    int last_peer_tag = -1;
    bit held_wrong_first = 1'b0;
    bit peer_reset_in_link_down = 1'b0;
    int link_reset_resends = 0;
    longint peer_reset_taken = -1;
    bit held_seen = 1'b0;
    bit expect_link_reset = 1'b0;
    int peer_log = 0;
    int peer_holds_override = -1;
    int retire_expect [$];
    // Handover cycle of each command in retire_expect
    longint retire_expect_at [$];
    // Commands accepted before the peer's LINK_RESET reached link_rx. The peer's
    // log no longer holds those records: such a command may still leave ahead
    // of our HELD reply (the peer, its link down, drops it) or is dropped
    // without a count, and none may leave after that HELD.
    int retire_doomed [$];
    // Commands dropped when the last HELD reply left, and when that was
    longint retire_dropped = 0;
    longint retire_dropped_at = -1;
    // A command handed over this few cycles before the peer's LINK_RESET
    // reached link_rx may meet it in transmit and be refused and counted
    int retire_slack = 0;
    // RETIRE messages that left after the HELD reply to the peer's LINK_RESET
    // with no command accepted since it, and those that left between that
    // LINK_RESET and the HELD (the peer drops these)
    int retires_after_reset = 0;
    int retires_before_held = 0;
    longint last_retire_handover = -1;
    int held_expect [$];
    int held_tag_expect [$];
    int retires_sent = 0;
    int retire_commands_sent = 0;
    int retires_merged = 0;
    int late_headers = 0;
    int helds_sent = 0;
    // Link cycles that carry a message alone, and those of them after a data beat
    longint data_beats_sent = 0;
    int lone_messages = 0;
    int lone_after_data = 0;
    int lone_bad = 0;
    // Our first LINK_RESET after a core reset is held by the peer, whose HELD
    // for it comes only after our next core reset (1: hold it, 2: answer both)
    int stale_held_step = 0;
    int stale_tag = -1;
    int stale_count = 500;
    longint last_peer_reset = -1;

    // Receive side (the peer's messages to us)
    typedef struct {
      logic [127:0] msg;
      longint due;
    } rx_item_t;
    rx_item_t rxq [$];
    int peer_credits = 0;
    // Messages sent to the engine and not yet taken. The engine returns one
    // credit per message taken, in order, so every credit after the first
    // eight marks the oldest of these as taken.
    typedef struct {
      logic [3:0] kind;
      bit moved_base;
    } rx_sent_t;
    rx_sent_t rx_inflight [$];
    longint rx_credits_back = 0;
    longint grant_latency = -1;
    bit rx_hold = 1'b0;
    // The peer may send as soon as it holds a credit, or wait for the whole grant after a reset
    bit peer_waits_grant = 1'b0;
    bit peer_granted = 1'b0;

    // Our log of the peer's records
    logic [127:0] mlog [longint];
    longint mlog_base = 0;
    longint mlog_tail = 0;
    int pexp [512];
    longint last_log_taken = -1000;
    // Log starts before each RETIRE from the peer, kept until 16 cycles after
    // the engine took that RETIRE (-1 while it waits in the engine's queue)
    longint base_change_until [$];
    longint base_change_old [$];

    // Replay
    bit rp_active = 1'b0;
    longint rp_last;
    int rp_count = 0;
    int replayed_exp = 0;
    bit failover_prev = 1'b0;
    bit failover_seen = 1'b0;
    bit rp_showing = 1'b0;
    logic [127:0] rp_show_desc;
    longint rp_show_index;

    // Registers
    int cnt_exp [NUM_COUNTERS];
    int cnt_seen [NUM_COUNTERS];
    int reftag_slack = 0;
    bit ev_peer_reset = 1'b0;
    bit ev_replay_done = 1'b0;
    bit intake_en = 1'b1;

    // AXI master
    typedef struct {
      bit write;
      logic [11:0] addr;
      logic [31:0] data;
      int id;
    } axi_req_t;
    axi_req_t axi_q [$];
    axi_req_t axi_cur;
    bit axi_busy = 1'b0;
    bit aw_pend, w_pend, ar_pend, aw_done, w_done, ar_done;
    int axi_next_id = 1;
    logic [31:0] axi_rdata [int];
    logic [1:0] axi_resp [int];
    bit axi_aborted [int];
    int bready_pct = 100;
    int rready_pct = 100;
    int axi_w_skew = 0;
    int axi_w_delay = -1;
    int w_skew_left;
    longint last_axi_handover = -1;
    // The master starts no access before this cycle, and starts one only at
    // an aclk rising edge; aclk_low_tick is the last cycle that had one
    longint axi_start_at = -1;
    longint aclk_low_tick = -1;
    // Edge at which each access's address (for a write, the later of its two
    // halves) transferred
    longint axi_taken [int];
    // Lines the master drives while aresetn is low, where axi_rst_drive is
    // set (AMBA: the valids are low in reset, every other line may take any
    // value); otherwise they keep their last values
    bit axi_rst_drive = 1'b0;
    logic [11:0] axi_rst_awaddr = '0;
    logic [31:0] axi_rst_wdata = '0;
    logic [3:0] axi_rst_wstrb = '0;
    logic [11:0] axi_rst_araddr = '0;
    // A core reset shuts the AXI slave: no handshake from the second aclk
    // edge after rst_n falls (edge core_axi_from) until STATUS.READY is 1
    // again, which the ports show by the first link_rx_credit pulse after
    // the reset ends (READY, the AXI readies and the credits come from the
    // same time)
    bit core_axi_shut = 1'b0;
    longint core_axi_from = -1;

    // Pass-through history
    logic [575:0] pass_d1 = '0;
    logic [575:0] pass_d2 = '0;
    bit pass_bad = 1'b0;

    // Workload measurement
    longint win_start = -1;
    longint win_end = -1;
    longint win_beats = 0;

    // --------------------------------------------------------------------------
    // Helpers

    function automatic bit pct(int p);
      return $urandom_range(99) < p;
    endfunction

    function automatic logic [575:0] random_pass();
      logic [575:0] v;
      /*verilator unroll_disable*/
      for (int i = 0; i < 18; i++)
        v[32*i +: 32] = $urandom;
      return v;
    endfunction

    function automatic bit mapped(logic [11:0] addr);
      case (addr)
        REG_ID, REG_CONTROL, REG_STATUS, REG_EVENTS, REG_COMMAND, REG_RETIRE,
        REG_GUARD_ERRORS, REG_REFTAG_ERRORS, REG_ACK_DROPS, REG_LOG_DROPS, REG_RETIRE_ERRORS, REG_ABORTS,
        REG_PEER_LOG, REG_LOG_COUNT, REG_OPEN_WRITES, REG_EPOCH, REG_REPLAYED,
        REG_OWT_SELECT, REG_OWT_ENTRY:
          return 1'b1;
        default:
          return 1'b0;
      endcase
    endfunction

    function automatic bit core_closed();
      if (!vif.rst_n && core_fall >= 0 && now - core_fall > CORE_GRACE)
        return 1'b1;
      if (vif.rst_n && core_rise >= 0 && now - core_rise <= CLEAR_CYCLES)
        return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit axi_closed();
      return (!vif.aresetn || !vif.por_n) && axi_fall >= 0 && now - axi_fall > AXI_GRACE;
    endfunction

    function automatic host_write new_write(int volume, longint lba, int sectors, int queue = -1,
                                            fault_e fault = FAULT_NONE, int fault_arg = -1);
      host_write w;
      w = new(next_id);
      next_id++;
      w.tag = 16'(w.id);
      w.queue = (queue < 0) ? 3'($urandom_range(7)) : 3'(queue);
      w.sectors_m1 = 3'(sectors - 1);
      w.volume = 9'(volume);
      w.lba = 48'(lba);
      w.cache_addr = 24'($urandom);
      w.fault = fault;
      if (fault == FAULT_GUARD || fault == FAULT_REFTAG || fault == FAULT_BOTH)
        w.fault_sector = (fault_arg < 0) ? $urandom_range(sectors - 1) : fault_arg;
      else
        w.fault_sector = fault_arg;
      w.prepare();
      all_writes[w.id] = w;
      return w;
    endfunction

    function automatic void send(host_write w);
      host_q.push_back(w);
    endfunction

    function automatic host_write random_write(int vol_lo, int vol_hi, longint lba_span, int max_sectors, int fault_pct);
      fault_e f;
      int s;
      int arg;
      s = $urandom_range(max_sectors, 1);
      f = FAULT_NONE;
      arg = -1;
      if (pct(fault_pct)) begin
        case ($urandom_range(4))
          0: f = FAULT_GUARD;
          1: f = FAULT_REFTAG;
          2: f = FAULT_BOTH;
          3: begin
            f = FAULT_SHORT;
            arg = $urandom_range(8 * s - 1, 1);
          end
          default: begin
            f = FAULT_LONG;
            arg = $urandom_range(8 * s + 12, 8 * s + 1);
          end
        endcase
      end
      return new_write($urandom_range(vol_hi, vol_lo), $urandom_range(32'(lba_span - 1), 0), s, -1, f, arg);
    endfunction

    function automatic void rx_push(logic [127:0] msg, longint due = -1);
      rx_item_t item;
      item.msg = msg;
      item.due = (due < 0) ? now : due;
      rxq.push_back(item);
    endfunction

    function automatic void schedule_ack(host_write w);
      if (w.hold_ack || ack_mode == ACK_HOLD) begin
        held_acks.push_back(w);
        return;
      end
      if (ack_mode == ACK_FROM_FIRST)
        rx_push(make_ack(w.entry, w.epoch, w.seq, w.volume), w.first_cycle + ack_fixed);
      else
        rx_push(make_ack(w.entry, w.epoch, w.seq, w.volume), now + $urandom_range(ack_hi, ack_lo));
    endfunction

    function automatic void release_ack(host_write w, int delay = 0);
      int found [$];
      found = held_acks.find_first_index(x) with (x == w);
      if (found.size() > 0)
        held_acks.delete(found[0]);
      w.hold_ack = 1'b0;
      rx_push(make_ack(w.entry, w.epoch, w.seq, w.volume), now + delay);
    endfunction

    function automatic void forget_held_ack(host_write w);
      int found [$];
      found = held_acks.find_first_index(x) with (x == w);
      if (found.size() > 0)
        held_acks.delete(found[0]);
    endfunction

    function automatic void release_all_acks();
      while (held_acks.size() > 0) begin
        host_write w;
        w = held_acks.pop_front();
        w.hold_ack = 1'b0;
        rx_push(make_ack(w.entry, w.epoch, w.seq, w.volume), now + $urandom_range(ack_hi, ack_lo));
      end
    endfunction

    function automatic void remove_open(host_write w);
      int found [$];
      found = open_good.find_first_index(x) with (x == w);
      if (found.size() > 0)
        open_good.delete(found[0]);
    endfunction

    function automatic logic [127:0] make_held(int count, int tag);
      logic [127:0] m;
      m = make_count_msg(MSG_HELD, count);
      m[117:110] = 8'(tag);
      return m;
    endfunction

    // The peer's LINK_RESET carries the peer's own tag, a new one each time
    function automatic logic [127:0] make_link_reset();
      logic [127:0] m;
      peer_tag = (peer_tag + 1) % 256;
      m = make_count_msg(MSG_LINK_RESET, 0);
      m[117:110] = 8'(peer_tag);
      return m;
    endfunction

    function automatic void note_base_change(longint old_base);
      base_change_until.push_back(-1);
      base_change_old.push_back(old_base);
    endfunction

    // The engine took the oldest message sent to it
    function automatic void rx_taken();
      rx_sent_t item;
      if (rx_inflight.size() == 0) begin
        fail("link_rx_credit returned with no message outstanding");
        return;
      end
      item = rx_inflight.pop_front();
      if (item.kind == MSG_LOG)
        last_log_taken = now;
      if (item.kind == MSG_LINK_RESET && held_expect.size() > 0)
        peer_reset_taken = now;
      if (item.moved_base) begin
        int found [$];
        found = base_change_until.find_first_index(x) with (x < 0);
        if (found.size() > 0)
          base_change_until[found[0]] = now + 16;
      end
    endfunction

    function automatic bit log_in_flight();
      foreach (rx_inflight[i])
        if (rx_inflight[i].kind == MSG_LOG)
          return 1'b1;
      return 1'b0;
    endfunction

    // --------------------------------------------------------------------------
    // Model updates on events seen at the ports

    function automatic void write_done(host_write w);
      w.done_cycle = now;
      w.state = W_DONE;
      if (w.good()) begin
        w.seq = 24'(lseq[w.volume]);
        lseq[w.volume]++;
        foreach (open_good[i])
          if (open_good[i].volume == w.volume &&
              ranges_overlap(open_good[i].lba, open_good[i].sectors(), w.lba, w.sectors()))
            w.older.push_back(int'(open_good[i].id));
        open_good.push_back(w);
        tx_expect.push_back(w);
        cache_q.push_back(w);
      end else begin
        staged--;
        if (w.status == 1)
          cnt_exp[CNT_GUARD]++;
        else
          cnt_exp[CNT_REFTAG]++;
        if (w.fault == FAULT_BOTH)
          reftag_slack++;
      end
    endfunction

    function automatic void host_ack_seen(logic [15:0] tag, logic [2:0] queue, logic [1:0] status);
      host_write w;
      hacks_total++;
      if (!by_tag.exists(int'(tag))) begin
        fail($sformatf("host ack for tag %0d, which has no open write (lost at a core reset, acked already or never sent)", tag));
        return;
      end
      w = by_tag[int'(tag)];
      if (queue != w.queue)
        fail($sformatf("host ack tag %0d: queue %0d, expected %0d", tag, queue, w.queue));
      case (w.state)
        W_QUEUED, W_INTAKE:
          fail($sformatf("host ack tag %0d before its last beat was accepted", tag));
        W_DONE: begin
          if (w.good())
            fail($sformatf("host ack tag %0d status %0d for a good write never sent", tag, status));
          else if (status != 2'(w.status))
            fail($sformatf("host ack tag %0d status %0d, expected %0d (%s in sector %0d)",
                           tag, status, w.status, w.fault.name(), w.fault_sector));
        end
        W_SENT: begin
          if (status == 0)
            fail($sformatf("host ack tag %0d OK before its remote ACK", tag));
          else
            fail($sformatf("host ack tag %0d status %0d for a sent write with no link reset", tag, status));
        end
        W_RACKED: begin
          if (status != 0)
            fail($sformatf("host ack tag %0d status %0d, expected 0", tag, status));
        end
        W_ABORT_DUE: begin
          if (status != 3)
            fail($sformatf("host ack tag %0d status %0d, expected 3 (sent before the peer's LINK_RESET)", tag, status));
        end
        W_RACK_OR_ABORT: begin
          if (status != 0 && status != 3)
            fail($sformatf("host ack tag %0d status %0d, expected 0 or 3", tag, status));
        end
        default:
          fail($sformatf("host ack tag %0d in state %s", tag, w.state.name()));
      endcase
      if (status == 0 && w.good()) begin
        if (w.rack_cycle < 0 || w.rack_cycle >= now)
          fail($sformatf("host ack tag %0d OK without its remote ACK", tag));
        foreach (w.older[i]) begin
          host_write o;
          o = all_writes[w.older[i]];
          if (!(o.rack_cycle >= 0 && o.rack_cycle < now) && !(o.state == W_HACKED && o.ack_status == 3))
            fail($sformatf("host ack tag %0d OK before the remote ACK of older overlapping write tag %0d", tag, o.tag));
        end
        hacks_ok++;
      end
      // Of two good writes that overlap, the older one's host ack comes first,
      // also when a LINK_RESET ends both with status 3
      if (w.good() && (status == 0 || status == 3))
        foreach (w.older[i]) begin
          host_write o;
          o = all_writes[w.older[i]];
          if (o.state != W_HACKED)
            fail($sformatf("host ack tag %0d status %0d (entry %0d) before the host ack of older overlapping write tag %0d (entry %0d, state %s)",
                           tag, status, w.entry, o.tag, o.entry, o.state.name()));
        end
      if (status == 3)
        status3_seen++;
      w.ack_status = int'(status);
      w.hack_cycle = now;
      w.state = W_HACKED;
      by_tag.delete(int'(tag));
      if (w.good())
        remove_open(w);
      if (w.entry >= 0 && entry_id[w.entry] == int'(w.id))
        entry_id[w.entry] = 0;
    endfunction

    function automatic void header_seen(logic [127:0] side, logic [511:0] data);
      host_write w;
      int e;
      bit late_header;
      e = int'(side[123:118]);
      if (tx_busy)
        fail($sformatf("WRITE header while write tag %0d still has %0d beats to send", tx_cur.tag, tx_cur.beats - tx_beat));
      if (!held_seen)
        fail("WRITE sent before HELD arrived");
      if (tx_expect.size() == 0) begin
        fail($sformatf("unexpected WRITE header %h", side));
        return;
      end
      w = tx_expect.pop_front();
      if (held_expect.size() > 0 && peer_reset_taken >= 0 && now - peer_reset_taken > 4)
        fail($sformatf("WRITE tag %0d sent while the HELD reply to the peer's LINK_RESET is pending", w.tag));
      // A header that leaves after the peer's LINK_RESET reached link_rx, and
      // before the engine took it, must be ended by it with status 3. The
      // peer drops its LOG, so it does not count in the peer's log.
      late_header = held_expect.size() > 0;
      if (side[85:77] != w.volume || side[76:29] != w.lba || side[28:26] != w.sectors_m1 ||
          side[25:2] != w.cache_addr || side[1:0] != 2'b00)
        fail($sformatf("WRITE header %h does not carry write tag %0d (volume %0d lba %0h sectors %0d cache %0h)",
                       side, w.tag, w.volume, w.lba, w.sectors(), w.cache_addr));
      // A late header may still carry the epoch from before the LINK_RESET
      if (side[117:110] != 8'(epoch) && !(late_header && side[117:110] == 8'(epoch - 1)))
        fail($sformatf("WRITE tag %0d epoch %0d, expected %0d", w.tag, side[117:110], epoch));
      if (side[109:86] != w.seq)
        fail($sformatf("WRITE tag %0d volume %0d sequence %0d, expected %0d", w.tag, w.volume, side[109:86], w.seq));
      if (e >= OWT_ENTRIES)
        fail($sformatf("WRITE tag %0d entry %0d beyond the table", w.tag, e));
      else if (entry_id[e] != 0 && all_writes[entry_id[e]].state == W_SENT)
        fail($sformatf("WRITE tag %0d takes entry %0d, still open for tag %0d", w.tag, e, all_writes[entry_id[e]].tag));
      if (!late_header)
        peer_log++;
      if (peer_log > PEER_LOG_MAX)
        fail($sformatf("WRITE tag %0d takes the peer-log count to %0d", w.tag, peer_log));
      w.entry = e;
      w.epoch = side[117:110];
      w.send_cycle = now;
      if (late_header) begin
        w.state = W_ABORT_DUE;
        late_headers++;
      end else begin
        w.state = W_SENT;
        entry_id[e] = int'(w.id);
      end
      writes_sent++;
      if (int'(now - w.first_cycle) > max_send_delay)
        max_send_delay = int'(now - w.first_cycle);
      tx_cur = w;
      tx_busy = 1'b1;
      tx_beat = 0;
    endfunction

    function automatic void data_beat(logic [511:0] data);
      data_beats_sent++;
      if (data != beat_data(tx_cur.id, tx_beat))
        fail($sformatf("link beat %0d of write tag %0d carries wrong data", tx_beat, tx_cur.tag));
      tx_beat++;
      if (tx_beat == tx_cur.beats) begin
        tx_cur.last_send_cycle = now;
        staged--;
        schedule_ack(tx_cur);
        tx_cur = null;
        tx_busy = 1'b0;
      end
    endfunction

    function automatic void message_sent(logic [127:0] side);
      case (side[127:124])
        MSG_RETIRE: begin
          int n;
          bit before_held;
          n = int'(side[10:0]);
          // Until our HELD reply to the peer's LINK_RESET has left, the peer's
          // link is down and it drops the RETIRE: it changes nothing in its log
          before_held = held_expect.size() > 0;
          // Commands that waited for the link may leave merged into one RETIRE with their sum
          if (before_held && retire_doomed.size() > 0) begin
            int sum;
            int k;
            sum = 0;
            k = 0;
            while (k < retire_doomed.size() && sum < n) begin
              sum += retire_doomed[k];
              k++;
            end
            if (sum != n) begin
              fail($sformatf("RETIRE(%0d) sent before the HELD reply, the oldest command accepted before the peer's LINK_RESET asked for %0d",
                             n, retire_doomed[0]));
              k = 1;
            end
            if (k > 1)
              retires_merged++;
            retire_commands_sent += k;
            retires_before_held++;
            repeat (k)
              void'(retire_doomed.pop_front());
          end else if (retire_expect.size() == 0) begin
            if (retire_dropped_at >= 0) begin
              retires_after_reset++;
              fail($sformatf("RETIRE(%0d) sent after the HELD reply to the peer's LINK_RESET (%0d cycles after it), with no command accepted since that LINK_RESET; it frees records of the peer's new log (%0d commands accepted before it were dropped there)",
                             n, now - retire_dropped_at, retire_dropped));
            end else
              fail($sformatf("RETIRE(%0d) sent with no command pending", n));
          end else begin
            int sum;
            int k;
            sum = 0;
            k = 0;
            while (k < retire_expect.size() && sum < n) begin
              sum += retire_expect[k];
              k++;
            end
            if (sum != n) begin
              fail($sformatf("RETIRE(%0d) sent, the oldest command asked for %0d", n, retire_expect[0]));
              k = 1;
            end
            if (k > 1)
              retires_merged++;
            retire_commands_sent += k;
            repeat (k) begin
              void'(retire_expect.pop_front());
              void'(retire_expect_at.pop_front());
            end
          end
          if (side[123:11] != '0)
            fail($sformatf("RETIRE message %h has bits set outside its count", side));
          retires_sent++;
          if (!before_held) begin
            peer_log -= n;
            if (peer_log < 0) begin
              fail($sformatf("RETIRE(%0d) takes the peer-log count below zero: it frees records that the peer did not get from us%s",
                             n, (retire_dropped_at >= 0) ? " since its LINK_RESET" : ""));
              // As PEER_LOG_COUNT does, so that one fault is reported once
              peer_log = 0;
            end
          end
        end
        MSG_LINK_RESET: begin
          int count;
          if (!expect_link_reset && link_reset_resends == 0)
            fail("LINK_RESET sent with no core reset before it");
          else if (!expect_link_reset) begin
            link_reset_resends--;
            if (int'(side[117:110]) != our_tag)
              fail($sformatf("LINK_RESET sent again with tag %0d, the first had %0d", side[117:110], our_tag));
          end else begin
            if (int'(side[117:110]) != epoch)
              fail($sformatf("LINK_RESET tag %0d, the epoch is %0d", side[117:110], epoch));
            our_tag = int'(side[117:110]);
          end
          if (side[123:118] != '0 || side[109:0] != '0)
            fail($sformatf("LINK_RESET message %h has fields set beside its tag", side));
          expect_link_reset = 1'b0;
          count = (peer_holds_override >= 0) ? peer_holds_override : peer_log;
          if (stale_held_step == 1) begin
            stale_tag = our_tag;
            stale_held_step = 2;
          end else if (stale_held_step == 2) begin
            stale_held_step = 0;
            rx_push(make_held(stale_count, stale_tag), now + 2);
            rx_push(make_held(count, our_tag), now + 150);
          end else if (peer_reset_in_link_down && our_tag == int'(side[117:110]) && link_reset_resends == 0 &&
              !held_seen && held_expect.size() == 0) begin
            // The peer resets too, with our LINK_RESET still in its queue, so
            // it is lost. Only the resend gets a HELD.
            peer_reset_in_link_down = 1'b0;
            rx_push(make_link_reset(), now + 2);
          end else if (held_wrong_first) begin
            // A HELD with a wrong tag, a LOG and a RETIRE while the link is down, then the right HELD
            held_wrong_first = 1'b0;
            rx_push(make_held(0, our_tag ^ 8'h80), now + 4);
            peer_log_next(500);
            rx_push(make_count_msg(MSG_RETIRE, 1));
            rx_push(make_held(count, our_tag), now + 200);
          end else begin
            rx_push(make_held(count, our_tag), now + 4);
          end
        end
        MSG_HELD: begin
          if (held_expect.size() == 0)
            fail($sformatf("HELD(%0d) sent with no LINK_RESET from the peer", side[10:0]));
          else begin
            if (int'(side[10:0]) != held_expect[0])
              fail($sformatf("HELD(%0d) sent, the log holds %0d", side[10:0], held_expect[0]));
            if (int'(side[117:110]) != held_tag_expect[0])
              fail($sformatf("HELD tag %0d, the peer's LINK_RESET had %0d", side[117:110], held_tag_expect[0]));
            void'(held_expect.pop_front());
            void'(held_tag_expect.pop_front());
            helds_sent++;
            if (held_expect.size() == 0) begin
              peer_reset_taken = -1;
              // Commands from before the peer's LINK_RESET that have not left are
              // dropped without a count, and none of them may leave from now on
              retire_dropped = retire_doomed.size();
              retire_dropped_at = now;
              retire_doomed.delete();
            end
          end
          if (side[123:118] != '0 || side[109:11] != '0)
            fail($sformatf("HELD message %h has bits set outside its tag and count", side));
        end
        default:
          fail($sformatf("link_tx side type %0d", side[127:124]));
      endcase
    endfunction

    function automatic void link_cycle(logic [127:0] side, logic [511:0] data);
      logic [3:0] kind;
      kind = side[127:124];
      if (vif.rst_n) begin
        link_cycles++;
        if (link_cycles > credits_given)
          fail($sformatf("link cycle %0d sent with %0d credits given", link_cycles, credits_given));
        credit_due.push_back(now + $urandom_range(credit_hi, credit_lo));
      end
      if (expect_link_reset && kind != MSG_LINK_RESET)
        fail($sformatf("first link cycle after core reset has type %0d, expected LINK_RESET", kind));
      // The switch counts every link cycle after a header as that write's next
      // beat, so inside a write a message must ride on the next beat
      case (kind)
        MSG_WRITE: begin
          header_seen(side, data);
          if (tx_busy)
            data_beat(data);
        end
        MSG_NONE: begin
          if (!tx_busy)
            fail("link data beat with no write being sent");
          else
            data_beat(data);
        end
        MSG_RETIRE, MSG_LINK_RESET, MSG_HELD: begin
          if (tx_busy && data != beat_data(tx_cur.id, tx_beat))
            fail($sformatf("message type %0d sent alone between beats %0d and %0d of write tag %0d",
                           kind, tx_beat - 1, tx_beat, tx_cur.tag));
          else if (tx_busy)
            data_beat(data);
          else begin
            // A cycle that carries a message alone has link_tx_data 0, neither
            // the power-up content nor the last beat sent
            lone_messages++;
            if (data_beats_sent > 0)
              lone_after_data++;
            // The first few are reported, the rest counted and reported at the end
            if (data !== '0) begin
              string when;
              lone_bad++;
              when = (data_beats_sent > 0) ? "after data beats" : "before any data beat";
              if (lone_bad <= 3)
                fail($sformatf("message type %0d sent alone %s carries link_tx_data %h..%h (bits 511:448 and 63:0), expected 0",
                               kind, when, data[511:448], data[63:0]));
            end
          end
          message_sent(side);
        end
        default:
          fail($sformatf("link_tx side type %0d", kind));
      endcase
    endfunction

    function automatic void cache_write(logic [23:0] addr, logic [511:0] data);
      if (!cache_busy) begin
        if (cache_q.size() == 0) begin
          fail($sformatf("unexpected cache write at %h", addr));
          return;
        end
        cache_cur = cache_q.pop_front();
        cache_busy = 1'b1;
        cache_beat = 0;
      end
      if (addr != cache_cur.cache_addr + 24'(cache_beat))
        fail($sformatf("cache write beat %0d of tag %0d at %h, expected %h", cache_beat, cache_cur.tag, addr,
                       cache_cur.cache_addr + 24'(cache_beat)));
      if (data != beat_data(cache_cur.id, cache_beat))
        fail($sformatf("cache write beat %0d of tag %0d carries wrong data", cache_beat, cache_cur.tag));
      cache_beat++;
      cache_cur.beats_cached = cache_beat;
      if (cache_beat == cache_cur.beats) begin
        cache_cur = null;
        cache_busy = 1'b0;
      end
    endfunction

    function automatic void replay_trigger();
      if (rp_active)
        return;
      rp_active = 1'b1;
      rp_last = mlog_base - 1;
      rp_count = 0;
      failover_seen = 1'b0;
    endfunction

    // Record index of a descriptor as it is first presented, -1 if wrong. The
    // next record follows the last one taken, or the oldest record if a
    // RETIRE freed past it. A RETIRE still in the engine's queue, or taken in
    // the last 16 cycles, may not have moved the replay yet.
    function automatic longint replay_match(logic [127:0] desc);
      longint cand [$];
      longint found;
      cand.push_back((rp_last + 1 > mlog_base) ? rp_last + 1 : mlog_base);
      while (base_change_until.size() > 0 && base_change_until[0] >= 0 && now > base_change_until[0]) begin
        void'(base_change_until.pop_front());
        void'(base_change_old.pop_front());
      end
      foreach (base_change_old[i])
        cand.push_back((rp_last + 1 > base_change_old[i]) ? rp_last + 1 : base_change_old[i]);
      found = -1;
      foreach (cand[i])
        if (cand[i] < mlog_tail && mlog.exists(cand[i]) && mlog[cand[i]] == desc)
          if (found < 0 || cand[i] < found)
            found = cand[i];
      if (found < 0) begin
        longint want;
        longint at;
        want = cand[0];
        at = -1;
        foreach (mlog[k])
          if (mlog[k] == desc && at < 0)
            at = k;
        if (want < mlog_tail)
          fail($sformatf("replay descriptor %h (record %0d), expected record %0d %h; the oldest is %0d",
                         desc, at, want, mlog[want], mlog_base));
        else
          fail($sformatf("replay descriptor %h (record %0d) past the log tail %0d", desc, at, mlog_tail));
      end
      return found;
    endfunction

    function automatic void replay_taken(longint index);
      if (!rp_active) begin
        fail($sformatf("replay descriptor %h with no replay running", rp_show_desc));
        return;
      end
      if (index < 0)
        return;
      rp_last = index;
      rp_count++;
    endfunction

    function automatic void replay_end();
      if (!rp_active)
        return;
      if (((rp_last + 1 > mlog_base) ? rp_last + 1 : mlog_base) < mlog_tail && now - last_log_taken > 40 &&
          !log_in_flight())
        fail($sformatf("replay ended at record %0d, the log tail is %0d", rp_last + 1, mlog_tail));
      rp_active = 1'b0;
      replayed_exp = rp_count;
      ev_replay_done = 1'b1;
    endfunction

    function automatic void log_received(logic [127:0] msg);
      int v;
      int s;
      v = int'(msg[85:77]);
      s = int'(msg[109:86]);
      if (mlog_tail - mlog_base >= PEER_LOG_MAX) begin
        cnt_exp[CNT_LOG]++;
        pexp[v] = -2;
      end else if (pexp[v] == -2) begin
        fail($sformatf("bench: LOG to volume %0d after a drop at full log", v));
      end else if (pexp[v] == -1 || pexp[v] == s) begin
        mlog[mlog_tail] = msg;
        mlog_tail++;
        pexp[v] = (s + 1) % (1 << 24);
      end else begin
        cnt_exp[CNT_LOG]++;
      end
    endfunction

    function automatic void advance_epoch();
      if (epoch >= 0)
        epoch = (epoch + 1) % 256;
    endfunction

    // A LINK_RESET that comes while a HELD reply is pending replaces that
    // reply, and one with a new tag while our link is down makes us send our
    // own LINK_RESET again
    function automatic void peer_reset_received(int tag);
      if (!held_seen && tag != last_peer_tag)
        link_reset_resends++;
      last_peer_tag = tag;
      held_expect.delete();
      held_tag_expect.delete();
      held_expect.push_back(int'(mlog_tail - mlog_base));
      held_tag_expect.push_back(tag);
      advance_epoch();
      peer_log = 0;
      foreach (retire_expect[i]) begin
        if (now - retire_expect_at[i] <= RETIRE_NEAR)
          retire_slack++;
        retire_doomed.push_back(retire_expect[i]);
      end
      retire_expect.delete();
      retire_expect_at.delete();
      for (int v = 0; v < 512; v++)
        pexp[v] = -1;
      foreach (open_good[i]) begin
        if (open_good[i].state == W_SENT) begin
          open_good[i].state = W_ABORT_DUE;
          if (entry_id[open_good[i].entry] == int'(open_good[i].id))
            entry_id[open_good[i].entry] = 0;
        end else if (open_good[i].state == W_RACKED) begin
          open_good[i].state = W_RACK_OR_ABORT;
        end
      end
      ev_peer_reset = 1'b1;
      last_peer_reset = now;
    endfunction

    function automatic void rx_delivered(logic [127:0] msg);
      case (msg[127:124])
        MSG_ACK: begin
          host_write w;
          int e;
          e = int'(msg[123:118]);
          // Entry, epoch, sequence and volume must all match the open, sent write
          if (entry_id[e] != 0 && all_writes[entry_id[e]].state == W_SENT &&
              all_writes[entry_id[e]].seq == msg[109:86] && all_writes[entry_id[e]].epoch == msg[117:110] &&
              all_writes[entry_id[e]].volume == msg[85:77]) begin
            w = all_writes[entry_id[e]];
            w.state = W_RACKED;
            w.rack_cycle = now;
            entry_id[e] = 0;
          end else begin
            cnt_exp[CNT_ACK]++;
          end
        end
        MSG_LOG:
          if (!held_seen)
            cnt_exp[CNT_LOG]++;
          else
            log_received(msg);
        MSG_RETIRE: begin
          int n;
          n = int'(msg[10:0]);
          if (!held_seen || n == 0 || n > mlog_tail - mlog_base) begin
            cnt_exp[CNT_RETIRE]++;
          end else begin
            note_base_change(mlog_base);
            mlog_base += n;
          end
        end
        MSG_LINK_RESET:
          peer_reset_received(int'(msg[117:110]));
        MSG_HELD: begin
          if (!held_seen && int'(msg[117:110]) == our_tag) begin
            peer_log = int'(msg[10:0]);
            held_seen = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

    // Side effects of a register write once the slave has both halves
    function automatic void axi_write_effect(logic [11:0] addr, logic [31:0] data);
      last_axi_handover = now;
      case (addr)
        REG_CONTROL:
          intake_en = data[0];
        REG_EVENTS: begin
          if (data[0])
            ev_peer_reset = 1'b0;
          if (data[1])
            ev_replay_done = 1'b0;
        end
        REG_COMMAND:
          if (data[0])
            replay_trigger();
        REG_RETIRE: begin
          int n;
          int pending;
          n = int'(data[10:0]);
          pending = 0;
          last_retire_handover = now;
          foreach (retire_expect[i])
            pending += retire_expect[i];
          if (n == 0 || n > peer_log - pending)
            cnt_exp[CNT_RETIRE]++;
          else begin
            retire_expect.push_back(n);
            retire_expect_at.push_back(now);
          end
        end
        default: ;
      endcase
    endfunction

    function automatic void axi_read_effect(logic [11:0] addr, logic [31:0] data);
      case (addr)
        REG_GUARD_ERRORS:  cnt_seen[CNT_GUARD]  += int'(data[15:0]);
        REG_REFTAG_ERRORS: cnt_seen[CNT_REFTAG] += int'(data[15:0]);
        REG_ACK_DROPS:     cnt_seen[CNT_ACK]    += int'(data[15:0]);
        REG_LOG_DROPS:     cnt_seen[CNT_LOG]    += int'(data[15:0]);
        REG_RETIRE_ERRORS: cnt_seen[CNT_RETIRE] += int'(data[15:0]);
        REG_ABORTS:        cnt_seen[CNT_ABORT]  += int'(data[15:0]);
        default: ;
      endcase
    endfunction

    // Everything a core reset clears in the models, once the reset has reached the ports
    function automatic void model_core_reset(bit power_on);
      foreach (by_tag[t])
        by_tag[t].state = W_LOST;
      by_tag.delete();
      if (host_busy)
        host_cur.state = W_LOST;
      host_cur = null;
      host_busy = 1'b0;
      host_hold_valid = 1'b0;
      open_good.delete();
      tx_expect.delete();
      cache_q.delete();
      tx_cur = null;
      tx_busy = 1'b0;
      cache_cur = null;
      cache_busy = 1'b0;
      /*verilator unroll_disable*/
      for (int e = 0; e < 64; e++)
        entry_id[e] = 0;
      held_acks.delete();
      for (int v = 0; v < 512; v++) begin
        lseq[v] = 0;
        pexp[v] = -1;
      end
      staged = 0;
      mlog_base = mlog_tail;
      base_change_until.delete();
      base_change_old.delete();
      rx_inflight.delete();
      rx_credits_back = 0;
      rp_showing = 1'b0;
      rp_active = 1'b0;
      replayed_exp = 0;
      held_seen = 1'b0;
      expect_link_reset = 1'b1;
      retire_expect.delete();
      retire_expect_at.delete();
      retire_doomed.delete();
      retire_dropped = 0;
      retire_dropped_at = -1;
      retire_slack = 0;
      held_expect.delete();
      held_tag_expect.delete();
      link_reset_resends = 0;
      last_peer_tag = -1;
      peer_reset_taken = -1;
      credit_due.delete();
      credits_given = 0;
      link_cycles = 0;
      peer_credits = 0;
      peer_granted = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        cnt_exp[k] = 0;
        cnt_seen[k] = 0;
      end
      reftag_slack = 0;
      status3_seen = 0;
      ev_peer_reset = 1'b0;
      ev_replay_done = 1'b0;
      intake_en = 1'b1;
      // Stale acks stay in flight, the peer's other messages are lost with the link
      for (int i = rxq.size() - 1; i >= 0; i--)
        if (rxq[i].msg[127:124] != MSG_ACK)
          rxq.delete(i);
      if (power_on) begin
        epoch = epoch_por;
      end else begin
        advance_epoch();
      end
    endfunction

    // --------------------------------------------------------------------------
    // Port models, one step per clk cycle. Outputs are read at the falling edge,
    // where they are stable, and inputs are set for the next rising edge.

    task automatic tick();
      now = vif.cyc + 1;
      if (checks_on) begin
        check_quiet_ports();
        host_ack_port();
        link_tx_port();
        cache_port();
        replay_port();
        switch_credits();
        rx_port();
        host_port();
        pass_port();
      end else begin
        vif.host_in_valid = 1'b0;
        vif.link_rx_valid = 1'b0;
        vif.link_tx_credit = 1'b0;
      end
      if (core_axi_shut && vif.rst_n && core_rise > core_fall && vif.link_rx_credit)
        core_axi_shut = 1'b0;
      if (vif.aclk == 1'b0) begin
        aclk_low_tick = now;
        axi_port();
      end
    endtask

    task automatic check_quiet_ports();
      if (core_closed()) begin
        if (vif.host_in_ready)
          fail("host_in_ready high while the core is in reset or clearing");
        if (vif.link_tx_valid)
          fail("link_tx_valid high while the core is in reset or clearing");
        if (vif.link_rx_credit)
          fail("link_rx_credit pulse while the core is in reset or clearing");
        if (vif.cache_wr_valid)
          fail("cache_wr_valid high while the core is in reset or clearing");
        if (vif.host_ack_valid)
          fail("host_ack_valid high while the core is in reset or clearing");
        if (vif.replay_valid)
          fail("replay_valid high while the core is in reset or clearing");
        if (vif.s_axi_awready || vif.s_axi_arready)
          fail("AXI awready/arready high while the core is in reset or clearing");
      end
      if (!vif.rst_n && now - core_fall > CORE_GRACE && vif.failover_active)
        fail("failover_active high during core reset");
      if (axi_closed()) begin
        if (vif.s_axi_awready || vif.s_axi_wready || vif.s_axi_arready)
          fail("AXI ready high during AXI reset");
        if (vif.s_axi_bvalid || vif.s_axi_rvalid)
          fail("AXI response valid during AXI reset");
      end
      if (staged > STAGING + 1)
        fail($sformatf("%0d writes hold staging slots", staged));
    endtask

    task automatic host_ack_port();
      logic ready;
      ready = !hack_stall && pct(hack_ready_pct);
      vif.host_ack_ready = ready;
      if (vif.host_ack_valid && ready) begin
        if (trace)
          $display("TRACE %0d HACK %h %h %h", now, vif.host_ack_tag, vif.host_ack_queue, vif.host_ack_status);
        host_ack_seen(vif.host_ack_tag, vif.host_ack_queue, vif.host_ack_status);
      end
    endtask

    task automatic link_tx_port();
      if (vif.link_tx_valid) begin
        if (trace)
          $display("TRACE %0d LTX %h %h", now, vif.link_tx_side, vif.link_tx_data);
        link_cycle(vif.link_tx_side, vif.link_tx_data);
      end
    endtask

    task automatic cache_port();
      logic ready;
      ready = !cache_stall && pct(cache_ready_pct);
      vif.cache_wr_ready = ready;
      if (vif.cache_wr_valid && ready) begin
        if (trace)
          $display("TRACE %0d CWR %h %h", now, vif.cache_wr_addr, vif.cache_wr_data);
        cache_write(vif.cache_wr_addr, vif.cache_wr_data);
      end
    endtask

    task automatic replay_port();
      logic ready;
      ready = pct(replay_ready_pct);
      vif.replay_ready = ready;
      if (!vif.rst_n)
        rp_showing = 1'b0;
      if (vif.replay_valid) begin
        if (rp_showing && vif.replay_desc != rp_show_desc)
          fail($sformatf("replay_desc changed from %h to %h before replay_ready took it", rp_show_desc, vif.replay_desc));
        if (!rp_showing) begin
          rp_showing = 1'b1;
          rp_show_desc = vif.replay_desc;
          rp_show_index = rp_active ? replay_match(vif.replay_desc) : -1;
        end
        if (ready) begin
          if (trace)
            $display("TRACE %0d RPL %h", now, vif.replay_desc);
          if (!vif.failover_active && !failover_prev)
            fail("replay descriptor while failover_active is low");
          replay_taken(rp_show_index);
          rp_showing = 1'b0;
        end
      end else if (rp_showing && vif.rst_n) begin
        fail($sformatf("replay_valid fell before replay_ready took descriptor %h", rp_show_desc));
        rp_showing = 1'b0;
      end
      if (vif.failover_active)
        failover_seen = 1'b1;
      if (failover_prev && !vif.failover_active)
        replay_end();
      failover_prev = vif.failover_active;
    endtask

    task automatic switch_credits();
      logic pulse;
      pulse = 1'b0;
      if (vif.rst_n && (!credit_hold || credit_allow > 0) && credit_due.size() > 0 && credit_due[0] <= now) begin
        void'(credit_due.pop_front());
        pulse = 1'b1;
        if (credit_hold)
          credit_allow--;
        credits_given++;
        if (trace)
          $display("TRACE %0d LCRED", now);
      end
      vif.link_tx_credit = pulse;
    endtask

    task automatic rx_port();
      int found [$];
      rx_item_t next;
      rx_sent_t sent;
      longint base_before;
      vif.link_rx_valid = 1'b0;
      if (vif.link_rx_credit && vif.rst_n) begin
        // rst_n and por_n each pass a two-flop synchronizer, so the grant
        // after a core reset comes exactly as late as after power-on
        if (rx_credits_back == 0) begin
          if (grant_latency < 0)
            grant_latency = now - core_rise;
          else if (now - core_rise != grant_latency)
            fail($sformatf("first rx credit %0d cycles after the reset ended, %0d after the first reset of the run",
                           now - core_rise, grant_latency));
        end
        peer_credits++;
        rx_credits_back++;
        if (rx_credits_back > RX_CREDITS)
          rx_taken();
        if (trace)
          $display("TRACE %0d LRXCRED", now);
        if (peer_credits > RX_CREDITS)
          fail($sformatf("the peer holds %0d receive credits", peer_credits));
        if (peer_credits == RX_CREDITS)
          peer_granted = 1'b1;
      end
      if (vif.rst_n && !rx_hold && peer_credits > 0 && (peer_granted || !peer_waits_grant)) begin
        found = rxq.find_first_index(x) with (x.due <= now);
        if (found.size() > 0) begin
          next = rxq[found[0]];
          rxq.delete(found[0]);
          vif.link_rx_valid = 1'b1;
          vif.link_rx_msg = next.msg;
          if (trace)
            $display("TRACE %0d LRX %h", now, next.msg);
          sent.kind = next.msg[127:124];
          base_before = mlog_base;
          rx_delivered(next.msg);
          sent.moved_base = mlog_base != base_before;
          rx_inflight.push_back(sent);
          peer_credits--;
        end
      end
    endtask

    task automatic host_port();
      logic [127:0] desc;
      bit drive;
      drive = 1'b0;
      if (vif.rst_n) begin
        if (!host_busy && !host_pause && host_q.size() > 0) begin
          host_cur = host_q.pop_front();
          host_busy = 1'b1;
          host_beat = 0;
          host_hold_valid = 1'b0;
        end
        if (host_busy)
          drive = host_hold_valid || pct(host_valid_pct);
      end
      vif.host_in_valid = drive;
      if (drive) begin
        host_hold_valid = 1'b1;
        desc = (host_beat == 0) ? host_cur.desc() : {4{32'hDEC0DE00 ^ 32'(host_beat)}};
        vif.host_in_first = (host_beat == 0);
        vif.host_in_last = (host_beat == host_cur.beats - 1);
        vif.host_in_desc = desc;
        vif.host_in_pi = host_cur.beat_pi(host_beat);
        vif.host_in_data = beat_data(host_cur.id, host_beat);
        if (vif.host_in_ready)
          host_beat_taken(desc);
      end
    endtask

    function automatic void host_beat_taken(logic [127:0] desc);
      if (trace)
        $display("TRACE %0d HIN %0d %0d %h %h %h", now, host_beat == 0, host_beat == host_cur.beats - 1, desc,
                 host_cur.beat_pi(host_beat), beat_data(host_cur.id, host_beat));
      host_hold_valid = 1'b0;
      beats_accepted++;
      if (now >= win_start && now < win_end)
        win_beats++;
      if (host_beat == 0) begin
        host_cur.first_cycle = now;
        host_cur.state = W_INTAKE;
        by_tag[int'(host_cur.tag)] = host_cur;
        staged++;
      end
      host_beat++;
      if (host_beat == host_cur.beats) begin
        write_done(host_cur);
        host_cur = null;
        host_busy = 1'b0;
      end
    endfunction

    task automatic pass_port();
      logic [575:0] v;
      if (vif.rst_n && core_rise >= 0 && now - core_rise > CORE_GRACE + 2 && !vif.scan_mode) begin
        if (vif.pass_out != pass_d2) begin
          if (!pass_bad)
            fail($sformatf("pass_out differs from pass_in two cycles before (low word %h, expected %h)",
                           vif.pass_out[31:0], pass_d2[31:0]));
          pass_bad = 1'b1;
        end else if (pass_bad) begin
          note("pass_out follows pass_in again");
          pass_bad = 1'b0;
        end
      end else if (!vif.rst_n && now - core_fall > CORE_GRACE) begin
        if (vif.pass_out != '0)
          fail("pass_out not cleared during core reset");
      end
      v = random_pass();
      vif.pass_in = v;
      pass_d2 = pass_d1;
      pass_d1 = v;
    endtask

    // In the test modes, and until the next AXI reset after them, the AXI
    // outputs carry scan data, so the master rests.
    task automatic axi_port();
      if (vif.scan_mode)
        axi_scan_data = 1'b1;
      // por_n resets the AXI slave too, also while aresetn stays high
      if (!vif.aresetn)
        axi_scan_data = 1'b0;
      if (!vif.aresetn || !vif.por_n || axi_scan_data) begin
        vif.s_axi_awvalid = 1'b0;
        vif.s_axi_wvalid = 1'b0;
        vif.s_axi_arvalid = 1'b0;
        vif.s_axi_bready = 1'b0;
        vif.s_axi_rready = 1'b0;
        if (!vif.aresetn && axi_rst_drive) begin
          vif.s_axi_awaddr = axi_rst_awaddr;
          vif.s_axi_wdata = axi_rst_wdata;
          vif.s_axi_wstrb = axi_rst_wstrb;
          vif.s_axi_araddr = axi_rst_araddr;
        end
        return;
      end
      if (!axi_busy && axi_q.size() > 0 && now >= axi_start_at) begin
        axi_cur = axi_q.pop_front();
        axi_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        if (axi_cur.write) begin
          aw_pend = 1'b1;
          w_pend = 1'b0;
          w_skew_left = (axi_w_delay >= 0) ? axi_w_delay : (axi_w_skew > 0) ? $urandom_range(axi_w_skew) : 0;
        end else begin
          ar_pend = 1'b1;
        end
      end
      if (axi_busy && axi_cur.write && !w_done && !w_pend) begin
        if (w_skew_left == 0)
          w_pend = 1'b1;
        else
          w_skew_left--;
      end
      vif.s_axi_awvalid = aw_pend;
      vif.s_axi_awaddr = axi_cur.addr;
      vif.s_axi_wvalid = w_pend;
      vif.s_axi_wdata = axi_cur.data;
      vif.s_axi_wstrb = 4'hF;
      vif.s_axi_arvalid = ar_pend;
      vif.s_axi_araddr = axi_cur.addr;
      // The valids just set and the readies from the last aclk edge are the
      // values at the next aclk rising edge, edge now
      if (core_axi_shut && now >= core_axi_from) begin
        if (aw_pend && vif.s_axi_awready)
          fail($sformatf("AXI AW handshake (%03h) at aclk edge %0d: rst_n fell at edge %0d, so no access from edge %0d until STATUS.READY is 1 again",
                         axi_cur.addr, now, core_fall, core_axi_from));
        if (w_pend && vif.s_axi_wready)
          fail($sformatf("AXI W handshake (%03h) at aclk edge %0d: rst_n fell at edge %0d, so no access from edge %0d until STATUS.READY is 1 again",
                         axi_cur.addr, now, core_fall, core_axi_from));
        if (ar_pend && vif.s_axi_arready)
          fail($sformatf("AXI AR handshake (%03h) at aclk edge %0d: rst_n fell at edge %0d, so no access from edge %0d until STATUS.READY is 1 again",
                         axi_cur.addr, now, core_fall, core_axi_from));
      end
      if ((aw_pend && vif.s_axi_awready) || (w_pend && vif.s_axi_wready) || (ar_pend && vif.s_axi_arready))
        axi_taken[axi_cur.id] = now;
      if (aw_pend && vif.s_axi_awready) begin
        aw_pend = 1'b0;
        aw_done = 1'b1;
      end
      if (w_pend && vif.s_axi_wready) begin
        w_pend = 1'b0;
        w_done = 1'b1;
      end
      // The write's trace line goes out at the handover, where it acts, and
      // carries the response the slave owes. An AXI reset may still cut the
      // B handshake, and the bench checks the real response when it comes.
      if (axi_busy && axi_cur.write && aw_done && w_done && !ar_done) begin
        ar_done = 1'b1;
        if (trace)
          $display("TRACE %0d AXW %h %h %h", now, axi_cur.addr, axi_cur.data,
                   mapped(axi_cur.addr) ? RESP_OKAY : RESP_SLVERR);
        if (mapped(axi_cur.addr))
          axi_write_effect(axi_cur.addr, axi_cur.data);
      end
      if (ar_pend && vif.s_axi_arready) begin
        ar_pend = 1'b0;
        ar_done = 1'b1;
      end
      begin
        logic bready;
        logic rready;
        bready = pct(bready_pct);
        rready = pct(rready_pct);
        vif.s_axi_bready = bready;
        vif.s_axi_rready = rready;
        if (vif.s_axi_bvalid && bready) begin
          if (!(axi_busy && axi_cur.write && aw_done && w_done)) begin
            fail("AXI write response with no write outstanding");
          end else begin
            if (vif.s_axi_bresp != (mapped(axi_cur.addr) ? RESP_OKAY : RESP_SLVERR))
              fail($sformatf("AXI write to %03h answered %0d", axi_cur.addr, vif.s_axi_bresp));
            axi_resp[axi_cur.id] = vif.s_axi_bresp;
            axi_busy = 1'b0;
          end
        end
        if (vif.s_axi_rvalid && rready) begin
          if (!(axi_busy && !axi_cur.write && ar_done)) begin
            fail("AXI read data with no read outstanding");
          end else begin
            if (trace)
              $display("TRACE %0d AXR %h %h %h", now, axi_cur.addr, vif.s_axi_rdata, vif.s_axi_rresp);
            if (vif.s_axi_rresp != (mapped(axi_cur.addr) ? RESP_OKAY : RESP_SLVERR))
              fail($sformatf("AXI read of %03h answered %0d", axi_cur.addr, vif.s_axi_rresp));
            if (vif.s_axi_rresp == RESP_OKAY)
              axi_read_effect(axi_cur.addr, vif.s_axi_rdata);
            axi_rdata[axi_cur.id] = vif.s_axi_rdata;
            axi_resp[axi_cur.id] = vif.s_axi_rresp;
            axi_busy = 1'b0;
          end
        end
      end
    endtask

    // --------------------------------------------------------------------------
    // Test program helpers

    task automatic wait_cycles(int n);
      repeat (n) @(negedge vif.clk);
    endtask

    function automatic int axi_push(bit write, logic [11:0] addr, logic [31:0] data);
      axi_req_t r;
      r.write = write;
      r.addr = addr;
      r.data = data;
      r.id = axi_next_id;
      axi_next_id++;
      axi_q.push_back(r);
      return r.id;
    endfunction

    task automatic axi_wait(int id, int timeout = 6000);
      int n;
      n = 0;
      while (!axi_resp.exists(id) && !axi_aborted.exists(id)) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail($sformatf("AXI access %0d got no response in %0d cycles", id, timeout));
          axi_aborted[id] = 1'b1;
          return;
        end
      end
    endtask

    task automatic axi_write(logic [11:0] addr, logic [31:0] data);
      int id;
      id = axi_push(1'b1, addr, data);
      axi_wait(id);
    endtask

    task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
      int id;
      id = axi_push(1'b0, addr, '0);
      axi_wait(id);
      data = axi_rdata.exists(id) ? axi_rdata[id] : 32'hDEAD_BEEF;
    endtask

    task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "");
      logic [31:0] data;
      axi_read(addr, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("register %03h %s reads %h, expected %h (mask %h)", addr, what, data, value, mask));
    endtask

    task automatic wait_until_sent(host_write w, int timeout = 3000);
      int n;
      n = 0;
      while (w.state == W_QUEUED || w.state == W_INTAKE || w.state == W_DONE) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail($sformatf("write tag %0d not sent within %0d cycles (state %s)", w.tag, timeout, w.state.name()));
          return;
        end
      end
    endtask

    task automatic wait_hacked(host_write w, int timeout = 3000);
      int n;
      n = 0;
      while (w.state != W_HACKED) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail($sformatf("write tag %0d got no host ack within %0d cycles (state %s)", w.tag, timeout, w.state.name()));
          return;
        end
      end
    endtask

    function automatic bit idle();
      return host_q.size() == 0 && !host_busy && by_tag.size() == 0 && rxq.size() == 0 && rx_inflight.size() == 0 &&
             tx_expect.size() == 0 && !tx_busy && cache_q.size() == 0 && !cache_busy &&
             retire_expect.size() == 0 && held_expect.size() == 0 && held_acks.size() == 0;
    endfunction

    task automatic wait_idle(int timeout = 20000, string what = "");
      int n;
      n = 0;
      while (!idle()) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail($sformatf("not idle after %0d cycles %s: host queue %0d, open %0d, rx %0d, to send %0d, to cache %0d, retires %0d, held acks %0d",
                         timeout, what, host_q.size(), by_tag.size(), rxq.size(), tx_expect.size(), cache_q.size(),
                         retire_expect.size(), held_acks.size()));
          foreach (by_tag[t])
            note($sformatf("open tag %0d state %s entry %0d", t, by_tag[t].state.name(), by_tag[t].entry));
          return;
        end
      end
      wait_cycles(12);
    endtask

    task automatic wait_link_up(int timeout = 2000);
      int n;
      n = 0;
      while (!held_seen) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail("no HELD after the engine's LINK_RESET");
          return;
        end
      end
    endtask

    // Read every error counter and compare the running totals
    task automatic read_counters();
      logic [31:0] d;
      logic [11:0] addr [NUM_COUNTERS] = '{REG_GUARD_ERRORS, REG_REFTAG_ERRORS, REG_ACK_DROPS, REG_LOG_DROPS,
                                           REG_RETIRE_ERRORS, REG_ABORTS};
      /*verilator unroll_disable*/
      for (int k = 0; k < NUM_COUNTERS; k++)
        axi_read(addr[k], d);
    endtask

    task automatic check_counters(string where);
      string names [NUM_COUNTERS] = '{"GUARD_ERRORS", "REFTAG_ERRORS", "ACK_DROPS", "LOG_DROPS", "RETIRE_ERRORS", "ABORTS"};
      read_counters();
      /*verilator unroll_disable*/
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        int want;
        int slack;
        want = (k == CNT_ABORT) ? status3_seen : cnt_exp[k];
        slack = (k == CNT_REFTAG) ? reftag_slack : (k == CNT_RETIRE) ? retire_slack : 0;
        if (cnt_seen[k] < want || cnt_seen[k] > want + slack)
          fail($sformatf("%s: %s totals %0d, expected %0d%s", where, names[k], cnt_seen[k], want,
                         slack > 0 ? $sformatf(" to %0d", want + slack) : ""));
      end
    endtask

    task automatic check_state(string where);
      expect_reg(REG_OPEN_WRITES, 0, 32'h7F, {where, " OPEN_WRITES"});
      expect_reg(REG_PEER_LOG, 32'(peer_log), 32'h7FF, {where, " PEER_LOG_COUNT"});
      expect_reg(REG_LOG_COUNT, 32'(mlog_tail - mlog_base), 32'h7FF, {where, " LOG_COUNT"});
      expect_reg(REG_STATUS, 32'h3, 32'hF, {where, " STATUS"});
      expect_reg(REG_EVENTS, {30'd0, ev_replay_done, ev_peer_reset}, 32'h3, {where, " EVENTS"});
      if (epoch >= 0)
        expect_reg(REG_EPOCH, 32'(epoch), 32'hFF, {where, " EPOCH"});
      check_counters(where);
    endtask

    task automatic final_checks();
      host_pause = 1'b0;
      release_all_acks();
      wait_idle(40000, "at the end");
      check_state("end");
      if (retire_expect.size() != 0)
        fail($sformatf("%0d RETIRE commands never sent", retire_expect.size()));
      note($sformatf("%0d link cycles carried a message alone, %0d of them after data beats", lone_messages,
                     lone_after_data));
      if (lone_bad > 3)
        fail($sformatf("%0d of %0d link cycles that carried a message alone had link_tx_data other than 0", lone_bad,
                       lone_messages));
      finish_run();
    endtask

    // --------------------------------------------------------------------------
    // Resets

    task automatic trace_reset(string which, logic level);
      if (trace)
        $display("TRACE %0d RST %s %0d", vif.cyc + 1, which, level);
    endtask

    function automatic void grant_link_credits();
      /*verilator unroll_disable*/
      for (int i = 0; i < LINK_POOL; i++)
        credit_due.push_back(now + 10);
    endfunction

    // With axi_too at 0, aresetn stays high and por_n alone resets the AXI slave.
    task automatic power_on(int hold = 24, bit axi_too = 1'b1);
      @(negedge vif.clk);
      #0.1;
      vif.por_n = 1'b0;
      vif.rst_n = 1'b0;
      vif.aresetn = !axi_too;
      trace_reset("por", 1'b0);
      trace_reset("core", 1'b0);
      if (axi_too)
        trace_reset("axi", 1'b0);
      core_fall = vif.cyc + 1;
      axi_fall = vif.cyc + 1;
      shut_axi_for_core_reset();
      axi_busy = 1'b0;
      axi_q.delete();
      aw_pend = 1'b0;
      w_pend = 1'b0;
      ar_pend = 1'b0;
      wait_cycles(CORE_GRACE + 1);
      model_core_reset(1'b1);
      wait_cycles(hold);
      #0.1;
      vif.por_n = 1'b1;
      vif.rst_n = 1'b1;
      vif.aresetn = 1'b1;
      trace_reset("por", 1'b1);
      trace_reset("core", 1'b1);
      if (axi_too)
        trace_reset("axi", 1'b1);
      core_rise = vif.cyc + 1;
      axi_rise = vif.cyc + 1;
      grant_link_credits();
      checks_on = 1'b1;
    endtask

    // The edge core_fall, the first to see rst_n low, is an aclk rising edge
    // when aclk is low now
    function automatic void shut_axi_for_core_reset();
      core_axi_shut = 1'b1;
      core_axi_from = core_fall + ((vif.aclk == 1'b0) ? 2 : 3);
    endfunction

    // align 0: rst_n is first sampled low on an aclk rising edge; 1: on a clk
    // edge between aclk edges; -1: on the next clk edge, either
    task automatic core_reset(int hold = 20, int align = -1);
      @(negedge vif.clk);
      if (align >= 0 && (vif.aclk == 1'b0) != (align == 0))
        @(negedge vif.clk);
      #0.1;
      vif.rst_n = 1'b0;
      trace_reset("core", 1'b0);
      core_fall = vif.cyc + 1;
      shut_axi_for_core_reset();
      wait_cycles(CORE_GRACE + 1);
      model_core_reset(1'b0);
      wait_cycles(hold);
      #0.1;
      vif.rst_n = 1'b1;
      trace_reset("core", 1'b1);
      core_rise = vif.cyc + 1;
      grant_link_credits();
    endtask

    // Takes the AXI reset down at the next falling clk edge, or at once
    // (just after this one) with at_once; returns at its rising edge
    task automatic axi_reset(int hold = 20, bit at_once = 1'b0);
      if (!at_once)
        @(negedge vif.clk);
      #0.1;
      vif.aresetn = 1'b0;
      trace_reset("axi", 1'b0);
      axi_fall = vif.cyc + 1;
      if (axi_busy) begin
        if (!(axi_cur.write && aw_done && w_done))
          note($sformatf("AXI access to %03h cut by the AXI reset before its handover", axi_cur.addr));
        axi_aborted[axi_cur.id] = 1'b1;
      end
      axi_busy = 1'b0;
      aw_pend = 1'b0;
      w_pend = 1'b0;
      ar_pend = 1'b0;
      wait_cycles(hold);
      @(negedge vif.clk);
      if (vif.aclk != 1'b0)
        @(negedge vif.clk);
      #0.1;
      vif.aresetn = 1'b1;
      trace_reset("axi", 1'b1);
      axi_rise = vif.cyc + 1;
    endtask

    task automatic set_failover(logic level);
      #0.37;
      vif.failover_req = level;
      if (trace)
        $display("TRACE %0d FOV %0d", vif.cyc + 1, level);
      if (level)
        replay_trigger();
    endtask

    task automatic peer_link_reset();
      // The link is quiet first, so every write is clearly before or after it
      host_pause = 1'b1;
      while (host_busy || tx_expect.size() > 0 || tx_busy)
        @(negedge vif.clk);
      wait_cycles(4);
      rx_push(make_link_reset());
      while (held_expect.size() == 0)
        @(negedge vif.clk);
      while (held_expect.size() > 0)
        @(negedge vif.clk);
      host_pause = 1'b0;
    endtask

    task automatic send_logs(int n, int vol_lo, int vol_hi);
      for (int i = 0; i < n; i++) begin
        int v;
        int s;
        v = $urandom_range(vol_hi, vol_lo);
        s = (pexp[v] < 0) ? $urandom_range(1000) : pexp[v];
        peer_log_record(v, s);
      end
    endtask

    // The sequence used for a volume follows what the bench has pushed, not only what was delivered
    int log_next [512];
    bit log_next_set [512];

    function automatic void peer_log_record(int v, int s);
      logic [127:0] m;
      m = make_record(MSG_LOG, $urandom_range(63), 8'($urandom), 24'(s), 9'(v), {16'($urandom), 32'($urandom)},
                      3'($urandom), 24'($urandom));
      rx_push(m);
    endfunction

    function automatic void peer_log_next(int v);
      if (!log_next_set[v]) begin
        log_next[v] = $urandom_range(5000);
        log_next_set[v] = 1'b1;
      end
      peer_log_record(v, log_next[v]);
      log_next[v]++;
    endfunction

    function automatic void forget_log_sequences();
      for (int v = 0; v < 512; v++)
        log_next_set[v] = 1'b0;
    endfunction

    task automatic wait_rx_drained(int timeout = 20000);
      int n;
      n = 0;
      while (rxq.size() > 0 || rx_inflight.size() > 0) begin
        @(negedge vif.clk);
        n++;
        if (n > timeout) begin
          fail("peer messages not taken");
          return;
        end
      end
      wait_cycles(20);
    endtask

    task automatic wait_replay_done(int timeout = 20000);
      logic [31:0] d;
      int n;
      n = 0;
      while (rp_active) begin
        @(negedge vif.clk);
        n++;
        // An empty log may give no vif.failover_active pulse at all
        if (n % 200 == 0 && !failover_seen && mlog_tail == mlog_base) begin
          axi_read(REG_EVENTS, d);
          if (d[1] && rp_active)
            replay_end();
        end
        if (n > timeout) begin
          fail("replay did not end");
          rp_active = 1'b0;
          return;
        end
      end
      wait_cycles(8);
    endtask

    task automatic read_owt(int entry, output logic [31:0] d);
      axi_write(REG_OWT_SELECT, 32'(entry));
      wait_cycles(4);
      axi_read(REG_OWT_ENTRY, d);
    endtask

    // Writes to the given volume, acks held, until one lands on the entry
    task automatic take_entry(int entry, int volume, longint lba, output host_write got, output bit found);
      found = 1'b0;
      for (int i = 0; i < OWT_ENTRIES; i++) begin
        host_write w;
        w = new_write(volume, lba + 16 * i, 1);
        w.hold_ack = 1'b1;
        send(w);
        wait_until_sent(w);
        if (w.entry == entry) begin
          got = w;
          found = 1'b1;
          return;
        end
      end
      fail($sformatf("no write reused entry %0d within %0d writes", entry, OWT_ENTRIES));
    endtask

    // Single-sector writes with acks held, each on a volume not written since
    // the last core reset (so with sequence 0), until one lands on the entry
    task automatic take_fresh_entry(int entry, int first_volume, output host_write got, output bit found);
      int volume;
      found = 1'b0;
      volume = first_volume;
      for (int i = 0; i < OWT_ENTRIES; i++) begin
        host_write w;
        while (lseq[volume] != 0)
          volume++;
        w = new_write(volume, 0, 1);
        w.hold_ack = 1'b1;
        send(w);
        wait_until_sent(w);
        if (w.entry == entry) begin
          got = w;
          found = 1'b1;
          return;
        end
        volume++;
      end
      fail($sformatf("no fresh-volume write reused entry %0d within %0d writes", entry, OWT_ENTRIES));
    endtask

    // An AXI access presented as rst_n falls. align 0: the fall is first
    // sampled on an aclk rising edge, 1: on a clk edge between aclk edges. The
    // master raises the valids (arvalid, or awvalid and wvalid together) for
    // the aclk edge lead aclk edges before the first aclk edge after the fall,
    // and holds them until the readies. axi_port fails any handshake from the
    // second aclk edge after the fall until READY. The access completes on the
    // AXI side; if it was taken after READY, a read of STATUS returns READY
    // and a write of OWT_SELECT acts.
    task automatic axi_meets_core_reset(bit write, int align, int lead, logic [5:0] value);
      int id;
      int k;
      longint from;
      logic [31:0] d;
      string what;
      string kind;
      string where;
      kind = write ? "OWT_SELECT write" : "STATUS read";
      where = (align == 0) ? "on an aclk edge" : "between aclk edges";
      what = $sformatf("%s with valid from %0d aclk edge(s) before the first aclk edge after a core reset falling %s",
                       kind, lead, where);
      while (axi_busy || axi_q.size() > 0)
        @(negedge vif.clk);
      // Just after a falling clk edge with aclk low (N0); the master presents
      // the access at N2, for the aclk edge after it (a0)
      @(negedge vif.clk);
      while (vif.aclk != 1'b0)
        @(negedge vif.clk);
      #0.1;
      id = axi_push(write, write ? REG_OWT_SELECT : REG_STATUS, 32'(value));
      // rst_n falls just after falling edge N(k), so that the first aclk edge
      // after the fall is a0 + lead aclk edges
      k = 2 + 2 * lead - align;
      repeat (k - 1)
        @(negedge vif.clk);
      core_reset(16, align);
      from = core_axi_from;
      axi_wait(id, 3000);
      if (!axi_taken.exists(id)) begin
        fail($sformatf("%s: no handshake", what));
      end else if (axi_taken[id] < from) begin
        note($sformatf("%s: taken at aclk edge %0d, before edge %0d; its effect may be lost", what, axi_taken[id], from));
      end else if (!write) begin
        if (axi_rdata.exists(id) && axi_rdata[id][0] != 1'b1)
          fail($sformatf("%s: taken at aclk edge %0d, returned STATUS %h, READY 0", what, axi_taken[id], axi_rdata[id]));
      end else begin
        wait_cycles(4);
        axi_read(REG_OWT_SELECT, d);
        if (d[5:0] != value)
          fail($sformatf("%s: taken at aclk edge %0d, OWT_SELECT reads %h, expected %h", what, axi_taken[id], d, value));
      end
      wait_link_up();
    endtask

    // An access cut by an AXI reset before its handshake: the master presents
    // it, the slave raises its readies, and aresetn falls before the next aclk
    // edge, so the master, now in reset, drops its valids there. With drive,
    // it also drives the other lines to the given address and write data (the
    // rest held); without, it holds them. The access must have no effect and
    // no response.
    task automatic axi_cut_at_ready(bit write, logic [11:0] addr, logic [31:0] data, bit drive,
                                   logic [11:0] rst_addr, logic [31:0] rst_wdata, string what);
      int id;
      int n;
      while (axi_busy || axi_q.size() > 0)
        @(negedge vif.clk);
      wait_cycles(8);
      id = axi_push(write, addr, data);
      n = 0;
      // Readies from an aclk rising edge, seen before the next one
      forever begin
        @(negedge vif.clk);
        if (vif.aclk == 1'b1 && axi_busy && axi_cur.id == id &&
            (write ? (aw_pend && w_pend && vif.s_axi_awready && vif.s_axi_wready) : (ar_pend && vif.s_axi_arready)))
          break;
        n++;
        if (n > 400) begin
          fail($sformatf("%s: the slave raised no ready", what));
          return;
        end
      end
      axi_rst_drive = drive;
      axi_rst_awaddr = write ? rst_addr : addr;
      axi_rst_araddr = write ? addr : rst_addr;
      axi_rst_wdata = rst_wdata;
      axi_rst_wstrb = 4'hF;
      axi_reset(20, 1'b1);
      axi_rst_drive = 1'b0;
      if (axi_taken.exists(id))
        fail($sformatf("%s: handshake at aclk edge %0d with the master in reset", what, axi_taken[id]));
      // A response now would find no access outstanding (axi_port fails it)
      wait_cycles(60);
    endtask

    // --------------------------------------------------------------------------
    // Tests

    task automatic test_workload();
      int retired;
      longint first_ack;
      host_write w;
      ack_mode = ACK_FROM_FIRST;
      ack_fixed = 64 * OWT_ENTRIES;
      credit_lo = 3;
      credit_hi = 3;
      for (int i = 0; i < 230; i++) begin
        w = new_write(i % 64, 48'h1000 + 64 * i, 8, 0);
        send(w);
      end
      power_on();
      wait_link_up();
      retired = 0;
      while (hacks_ok == 0) begin
        @(negedge vif.clk);
        if (now > 20000) begin
          fail("no host ack in the workload");
          finish_run();
        end
      end
      first_ack = now;
      win_start = first_ack + 64;
      win_end = win_start + 8192;
      fork
        while (now < win_end + 6000) begin
          @(negedge vif.clk);
          if (hacks_ok - retired >= 32) begin
            axi_write(REG_RETIRE, 32);
            retired += 32;
          end
        end
      join_none
      while (now < win_start)
        @(negedge vif.clk);
      $display("FIGURE workload_start_ns %0.3f", $realtime);
      while (now < win_end)
        @(negedge vif.clk);
      $display("FIGURE workload_end_ns %0.3f", $realtime);
      $display("FIGURE intake_beats_per_cycle %0.4f", real'(win_beats) / real'(win_end - win_start));
      if (win_beats != win_end - win_start)
        fail($sformatf("intake took %0d beats in %0d cycles", win_beats, win_end - win_start));
      $display("FIGURE ack_from_send_max_cycles %0d", 64 * OWT_ENTRIES - max_send_delay);
      note($sformatf("ack_from_send_max_cycles derived: full rate held with every ack %0d cycles after the first beat; the header left at most %0d cycles after the first beat, so %0d - %0d",
                     64 * OWT_ENTRIES, max_send_delay, 64 * OWT_ENTRIES, max_send_delay));
      wait_idle(12000, "after the workload");
      wait_cycles(200);
      $display("FIGURE cycles %0d", now);
      final_checks();
    endtask

    task automatic test_scan_shift();
      int hacks_before;
      logic [575:0] capture_pass [3];
      power_on();
      wait_link_up();
      for (int i = 0; i < 6; i++)
        send(random_write(0, 7, 64, 8, 0));
      wait_idle(6000, "before scan");
      checks_on = 1'b0;
      wait_cycles(4);
      #0.2;
      vif.scan_mode = 1'b1;
      #1.0;
      vif.scan_en = 1'b1;
      #1.0;
      $display("FIGURE shift_start_ns %0.3f", $realtime);
      for (int i = 0; i < 300; i++) begin
        #5.0 vif.scan_clk = 1'b1;
        #5.0 vif.scan_clk = 1'b0;
        vif.scan_in = 16'($urandom);
      end
      $display("FIGURE shift_end_ns %0.3f", $realtime);

      // Capture, then shift again, with scan_en moved while scan_clk rests low.
      // In capture every group takes the undelayed scan_clk, so pass_out
      // follows pass_in two scan_clk pulses later, strobed 4 ns after the rise.
      #3.0;
      vif.scan_en = 1'b0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        capture_pass[i] = random_pass();
        #2.0 vif.pass_in = capture_pass[i];
        #3.0 vif.scan_clk = 1'b1;
        #4.0;
        if (i > 0 && vif.pass_out != capture_pass[i-1])
          fail($sformatf("capture pulse %0d: pass_out low word %h, expected %h from pass_in two scan_clk pulses before",
                         i + 1, vif.pass_out[31:0], capture_pass[i-1][31:0]));
        #1.0 vif.scan_clk = 1'b0;
      end
      #3.0;
      vif.scan_en = 1'b1;
      #3.0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        vif.scan_in = 16'($urandom);
        #5.0 vif.scan_clk = 1'b1;
        #5.0 vif.scan_clk = 1'b0;
      end
      #3.0;
      vif.scan_en = 1'b0;
      #3.0;
      vif.scan_mode = 1'b0;
      vif.scan_in = '0;

      // Functional traffic after test mode and a power-on reset, every check on
      power_on();
      wait_link_up();
      ack_mode = ACK_RANDOM;
      hacks_before = hacks_ok;
      for (int i = 0; i < 40; i++)
        send(random_write(0, 15, 256, 8, 15));
      for (int i = 0; i < 10; i++)
        peer_log_next(200 + i);
      wait_idle(12000, "after test mode");
      if (hacks_ok - hacks_before < 20)
        fail($sformatf("%0d writes completed after test mode", hacks_ok - hacks_before));
      axi_write(REG_RETIRE, 32'(peer_log));
      final_checks();
    endtask

    task automatic test_ordering();
      int drops_before;
      int probe_entry;
      logic [31:0] probe_value;
      bit reused;
      host_write a;
      host_write b;
      host_write c;
      host_write d;
      host_write e;
      host_write iso [4];
      logic [31:0] r;
      power_on();
      wait_link_up();

      // Ack to host ack latency, one write at a time
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        iso[i] = new_write(100 + i, 1000 * i, 1 + i);
        iso[i].hold_ack = 1'b1;
        send(iso[i]);
        wait_until_sent(iso[i]);
        wait_cycles(80);
        release_ack(iso[i]);
        wait_hacked(iso[i], 200);
        // rack_cycle is the edge that loads the ACK into the port register, and
        // hack_cycle the edge that takes the host ack, one after the edge that
        // raises host_ack_valid because host_ack_ready stays high here.
        if (iso[i].hack_cycle - 1 - iso[i].rack_cycle > HOST_ACK_LATENCY)
          fail($sformatf("ACK sampled at edge %0d, host_ack_valid high only after edge %0d (limit %0d edges)",
                         iso[i].rack_cycle, iso[i].hack_cycle - 1, HOST_ACK_LATENCY));
      end

      // Youngest-overlap field across an entry reuse
      a = new_write(10, 100, 4);
      a.hold_ack = 1'b1;
      b = new_write(10, 102, 4);
      b.hold_ack = 1'b1;
      send(a);
      send(b);
      wait_until_sent(b);
      wait_cycles(10);
      read_owt(b.entry, r);
      if (r[0] != 1'b1 || r[1] != 1'b1 || r[2] != 1'b0 || r[3] != 1'b1 || int'(r[9:4]) != a.entry || r[24:16] != 9'd10)
        fail($sformatf("OWT_ENTRY of B (entry %0d) reads %h, expected valid, sent, youngest %0d, volume 10", b.entry, r, a.entry));
      read_owt(a.entry, r);
      if (r[0] != 1'b1 || r[3] != 1'b0)
        fail($sformatf("OWT_ENTRY of A (entry %0d) reads %h, expected valid with no youngest", a.entry, r));
      // B's ack first: B must wait for A
      release_ack(b);
      wait_cycles(60);
      if (b.state == W_HACKED)
        fail("B was acked before the ACK of A, which it overlaps");
      read_owt(b.entry, r);
      if (r[2] != 1'b1)
        fail($sformatf("OWT_ENTRY of B reads %h after its ACK, expected acked", r));
      c = new_write(10, 103, 1);
      c.hold_ack = 1'b1;
      send(c);
      wait_until_sent(c);
      release_ack(a);
      wait_hacked(a, 300);
      wait_hacked(b, 300);
      // Now C alone, then D overlapping C; C retires and E reuses C's entry
      d = new_write(10, 103, 2);
      d.hold_ack = 1'b1;
      send(d);
      wait_until_sent(d);
      wait_cycles(10);
      read_owt(d.entry, r);
      if (r[3] != 1'b1 || int'(r[9:4]) != c.entry)
        fail($sformatf("OWT_ENTRY of D reads %h, expected youngest %0d", r, c.entry));
      release_ack(c);
      wait_hacked(c, 300);
      take_entry(c.entry, 11, 5000, e, reused);
      wait_cycles(10);
      read_owt(d.entry, r);
      if (r[0] != 1'b1 || r[3] != 1'b0)
        fail($sformatf("OWT_ENTRY of D reads %h after C left and entry %0d was reused, expected no youngest", r, c.entry));
      release_all_acks();
      wait_idle(6000, "after the youngest-field test");

      // Duplicate ACK after the entry is reused
      a = new_write(20, 0, 1);
      send(a);
      wait_hacked(a, 2000);
      take_entry(a.entry, 20, 5000, b, reused);
      if (reused) begin
        rx_push(make_ack(a.entry, a.epoch, a.seq, a.volume));
        wait_cycles(80);
        if (b.state == W_HACKED)
          fail("a duplicate ACK for the entry's previous write released the new one");
      end
      release_all_acks();
      wait_idle(6000, "after the duplicate-ack test");

      // Repeated ACK after the entry is reused by another volume with the same
      // epoch and sequence. A (a fresh volume, one sector) takes entry 0 and
      // sequence 0 and is acked and answered; B, the first write of the next
      // volume, takes entry 0 and sequence 0 in the same epoch. The switch
      // repeats A's ACK, which carries A's volume: it must be dropped and
      // counted, and B answered only after its own ACK.
      take_fresh_entry(0, 300, a, reused);
      if (reused) begin
        release_ack(a);
        wait_hacked(a, 300);
        if (a.ack_status != 0)
          fail($sformatf("write A (tag %0d) acked with status %0d, expected 0", a.tag, a.ack_status));
        take_fresh_entry(a.entry, int'(a.volume) + 1, b, reused);
      end
      if (reused) begin
        if (b.seq != a.seq || b.epoch != a.epoch || b.volume == a.volume)
          fail($sformatf("bench: write B (volume %0d) took sequence %0d epoch %0d, write A (volume %0d) had sequence %0d epoch %0d",
                         b.volume, b.seq, b.epoch, a.volume, a.seq, a.epoch));
        read_counters();
        drops_before = cnt_seen[CNT_ACK];
        rx_push(make_ack(a.entry, a.epoch, a.seq, a.volume));
        wait_rx_drained();
        wait_cycles(40);
        if (b.state == W_HACKED)
          fail($sformatf("a repeated ACK of write A (volume %0d, entry %0d, epoch %0d, sequence %0d) released write B (volume %0d) in the same entry with the same epoch and sequence",
                         a.volume, a.entry, a.epoch, a.seq, b.volume));
        read_counters();
        if (cnt_seen[CNT_ACK] - drops_before != 1)
          fail($sformatf("ACK_DROPS counted %0d for the repeated ACK of write A with A's volume, expected 1",
                         cnt_seen[CNT_ACK] - drops_before));
        release_ack(b);
        wait_hacked(b, 300);
        if (b.ack_status != 0)
          fail($sformatf("write B (tag %0d) acked with status %0d after its own ACK, expected 0", b.tag, b.ack_status));
      end
      release_all_acks();
      wait_idle(6000, "after the repeated ACK of another volume's write");
      check_state("after the repeated ACK of another volume's write");

      // Two volumes of one scoreboard word, back to back (insert rate is one
      // each 8 cycles here, the bypass cases follow with the full table)
      for (int i = 0; i < 48; i++)
        send(new_write(6 + (i % 2), 16 * i, 1));
      wait_idle(8000, "after the shared-word burst");

      // Overlapping writes with acks out of order
      ack_lo = 5;
      ack_hi = 400;
      for (int i = 0; i < 160; i++)
        send(random_write(30, 32, 40, 8, 0));
      wait_idle(40000, "after the overlap run");

      // An entry that frees in the cycle of an overlapping insert. The new
      // entry must end with no youngest field whichever comes first. The ACK
      // moves one cycle a pass across the insert, since the ports cannot
      // place it exactly (tests/cases/murphi/insert_meets_free.txt).
      /*verilator unroll_disable*/
      for (int k = 0; k < 12; k++) begin
        a = new_write(77, 1000 * k, 2);
        a.hold_ack = 1'b1;
        send(a);
        wait_until_sent(a);
        b = new_write(77, 1000 * k + 1, 1);
        b.hold_ack = 1'b1;
        send(b);
        while (b.first_cycle < 0)
          @(negedge vif.clk);
        release_ack(a, int'(b.first_cycle - now) + 4 + k);
        wait_until_sent(b);
        wait_hacked(a, 300);
        wait_cycles(4);
        read_owt(b.entry, r);
        if (r[0] != 1'b1 || r[3] != 1'b0)
          fail($sformatf("OWT_ENTRY of tag %0d (entry %0d) reads %h after its overlapping older write left, expected valid with no youngest",
                         b.tag, b.entry, r));
        release_ack(b);
        wait_hacked(b, 300);
      end

      // Youngest field cleared in each of the first 12 entries. Pad writes
      // hold the entries below, the older write frees well after the
      // overlapping younger one is inserted, and the younger one's youngest
      // field must then read invalid.
      /*verilator unroll_disable*/
      for (int k = 0; k < 12; k++) begin
        if (k > 0) begin
          c = new_write(78, 1000 * k, 1);
          c.hold_ack = 1'b1;
          send(c);
        end
        a = new_write(79, 1000 * k, 1);
        a.hold_ack = 1'b1;
        send(a);
        b = new_write(79, 1000 * k, 1);
        b.hold_ack = 1'b1;
        send(b);
        wait_until_sent(b);
        if (b.entry != k + 1)
          note($sformatf("youngest walk: tag %0d in entry %0d, expected %0d", b.tag, b.entry, k + 1));
        read_owt(b.entry, r);
        if (r[3] != 1'b1 || int'(r[9:4]) != a.entry)
          fail($sformatf("OWT_ENTRY of tag %0d (entry %0d) reads %h, expected youngest %0d", b.tag, b.entry, r, a.entry));
        release_ack(a);
        wait_hacked(a, 300);
        wait_cycles(4);
        read_owt(b.entry, r);
        if (r[0] != 1'b1 || r[3] != 1'b0)
          fail($sformatf("OWT_ENTRY of tag %0d (entry %0d) reads %h after entry %0d, its youngest, left", b.tag, b.entry,
                         r, a.entry));
        release_ack(b);
        wait_hacked(b, 300);
      end
      release_all_acks();
      wait_idle(6000, "after the youngest walk");

      // Range ends in every entry. Pairs of one-block writes on one volume
      // each fill the table, with the older of each pair at the last block
      // (every end bit 1) or at block 0 (every start bit 0), in the even
      // entries and then, behind a pad write, in the odd ones. The younger
      // one's ACK comes first, so a start or end bit wrong in any entry
      // lets it go early.
      /*verilator unroll_disable*/
      for (int round = 0; round < 4; round++) begin
        host_write younger [$];
        longint block;
        int pairs;
        block = (round % 2 == 0) ? 64'h0000_FFFF_FFFF_FFFF : 64'h0;
        pairs = OWT_ENTRIES / 2;
        if (round >= 2) begin
          a = new_write(450, 0, 1);
          a.hold_ack = 1'b1;
          send(a);
          pairs--;
        end
        for (int i = 0; i < pairs; i++) begin
          b = new_write(451 + i, block, 1);
          b.hold_ack = 1'b1;
          c = new_write(451 + i, block, 1);
          c.hold_ack = 1'b1;
          send(b);
          send(c);
          younger.push_back(c);
        end
        wait_until_sent(younger[pairs - 1], 6000);
        while (younger[pairs - 1].last_send_cycle < 0)
          @(negedge vif.clk);
        foreach (younger[i])
          release_ack(younger[i], i);
        wait_cycles(80);
        release_all_acks();
        wait_idle(6000, "after the range-end round");
      end

      // Each entry's sent bit. Credits run out at a write boundary, then each
      // write is inserted before the one in the entry below it gets the 8
      // credits for its beats. Sending that one must not mark the next.
      while (credit_due.size() > 0)
        @(negedge vif.clk);
      credit_hold = 1'b1;
      for (int i = 0; i < 2; i++) begin
        a = new_write(460 + i, 0, 1);
        a.hold_ack = 1'b1;
        send(a);
      end
      b = new_write(462, 0, 1);
      b.hold_ack = 1'b1;
      send(b);
      // The entry of the waiting write is known only once it is sent, so
      // each reading is judged then.
      probe_entry = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < OWT_ENTRIES - 2; i++) begin
        if (i < OWT_ENTRIES - 3) begin
          c = new_write(463 + i, 0, 1);
          c.hold_ack = 1'b1;
          send(c);
          while (c.state != W_DONE)
            @(negedge vif.clk);
          wait_cycles(8);
        end
        credit_allow = 8;
        while (b.last_send_cycle < 0)
          @(negedge vif.clk);
        if (probe_entry >= 0 && b.entry != probe_entry)
          note($sformatf("sent-bit walk: tag %0d in entry %0d, entry %0d was read", b.tag, b.entry, probe_entry));
        else if (probe_entry >= 0 && (probe_value[0] != 1'b1 || probe_value[1] != 1'b0))
          fail($sformatf("OWT_ENTRY %0d read %h while its write waited for credits and entry %0d was sent",
                         probe_entry, probe_value, probe_entry - 1));
        if (i < OWT_ENTRIES - 3) begin
          probe_entry = b.entry + 1;
          read_owt(probe_entry, probe_value);
          b = c;
        end
      end
      credit_hold = 1'b0;
      credit_allow = 0;
      release_all_acks();
      wait_idle(6000, "after the sent-bit walk");

      // A full table
      ack_mode = ACK_HOLD;
      for (int i = 0; i < OWT_ENTRIES; i++)
        send(new_write(200 + (i % 100), 100 * i, 1));
      // These wait for entries. Their inserts follow the frees, so with ACKs
      // 3, 2 and 1 cycles apart they come 3 cycles apart (the insert meets the
      // scoreboard write-back, tests/cases/murphi/write_back_port.txt, and the
      // scoreboard's a_no_read_on_write must hold) and 2 apart (the write-back
      // bypass, tests/cases/murphi/scoreboard_bypass.txt), on one volume and
      // on the two volumes of one scoreboard word. The header check covers
      // the sequences.
      for (int i = 0; i < STAGING; i++)
        send(new_write(6 + ((i / 2) % 2), 4096 + 16 * i, 1));
      wait_cycles(1500);
      if (held_ack_count() != OWT_ENTRIES)
        fail($sformatf("%0d writes sent with every ack held, the table has %0d entries", held_ack_count(), OWT_ENTRIES));
      expect_reg(REG_STATUS, 32'h8, 32'h8, "TABLE_FULL");
      expect_reg(REG_OPEN_WRITES, OWT_ENTRIES, 32'h7F, "with a full table");
      ack_mode = ACK_RANDOM;
      ack_lo = 5;
      ack_hi = 200;
      /*verilator unroll_disable*/
      for (int i = 0; i < STAGING; i++)
        release_ack(held_acks[0], (i < 4) ? 3 * i : (i < 6) ? 9 + 2 * (i - 3) : 9 + i);
      wait_cycles(200);
      release_all_acks();
      wait_idle(10000, "after the full table");
      expect_reg(REG_STATUS, 32'h0, 32'h8, "TABLE_FULL after the table drained");
      final_checks();
    endtask

    function automatic int held_ack_count();
      return held_acks.size();
    endfunction

    task automatic test_errors();
      host_write g0;
      host_write bad;
      host_write g1;
      power_on();
      wait_link_up();

      // Guard error in sector 3 of a 64-beat write, then an overlapping good write
      g0 = new_write(30, 1000, 8, 2);
      send(g0);
      bad = new_write(30, 1000, 8, 2, FAULT_GUARD, 3);
      send(bad);
      g1 = new_write(30, 1004, 4, 2);
      send(g1);
      wait_hacked(g1, 3000);
      if (bad.ack_status != 1)
        fail($sformatf("bad write acked with %0d", bad.ack_status));

      // A bad write in each staging slot in turn, the slots below it held by
      // good writes behind a stalled cache port; each error ack must carry
      // its own tag
      cache_stall = 1'b1;
      for (int i = 0; i < STAGING; i++) begin
        send(new_write(32, 64 * i, 1, -1, FAULT_GUARD, 0));
        if (i < STAGING - 1)
          send(new_write(33, 64 * i, 1));
      end
      wait_cycles(400);
      cache_stall = 1'b0;
      wait_idle(6000, "after a bad write in each staging slot");

      // Two tables' worth of bad writes, then full rate
      for (int i = 0; i < 2 * OWT_ENTRIES; i++) begin
        fault_e f;
        int arg;
        int s;
        s = 1 + (i % 8);
        arg = -1;
        case (i % 6)
          0: f = FAULT_GUARD;
          1: f = FAULT_REFTAG;
          2: f = FAULT_BOTH;
          3: begin
            f = FAULT_SHORT;
            arg = 8 * s - 1 - (i % 7);
            if (arg < 1)
              arg = 1;
          end
          4: begin
            f = FAULT_LONG;
            arg = 8 * s + 1 + (i % 9);
          end
          default: f = FAULT_GUARD;
        endcase
        send(new_write(30, 1000 + (i % 3), s, -1, f, arg));
      end
      // Length errors at the edges: one beat short of a sector, a 64-beat write running on
      send(new_write(31, 0, 1, -1, FAULT_SHORT, 7));
      send(new_write(31, 0, 2, -1, FAULT_LONG, 24));
      send(new_write(31, 0, 8, -1, FAULT_LONG, 80));
      send(new_write(31, 0, 8, -1, FAULT_SHORT, 56));
      ack_lo = 20;
      ack_hi = 120;
      for (int i = 0; i < 40; i++)
        send(new_write(30, 1000 + 8 * i, 8));
      wait_idle(20000, "after the bad writes");
      check_counters("after the bad writes");

      // Mixed traffic
      for (int i = 0; i < 120; i++)
        send(random_write(40, 47, 200, 8, 30));
      final_checks();
    endtask

    task automatic test_core_reset();
      host_write w1;
      host_write w2;
      int sent_before;
      int id;
      int n;
      logic [31:0] d;
      power_on();
      wait_link_up();
      ack_lo = 100;
      ack_hi = 600;

      // Reset in mid traffic with credits, acks and peer-log records outstanding
      for (int i = 0; i < 60; i++)
        send(random_write(0, 31, 512, 8, 10));
      send_logs(20, 60, 63);
      wait_cycles(600);
      axi_write(REG_COMMAND, 32'h1);
      wait_replay_done();
      if (replayed_exp == 0)
        fail("bench: nothing replayed before the core reset");
      expect_reg(REG_REPLAYED, 32'(replayed_exp), 32'h7FF, "before the core reset");
      wait_cycles(400);
      if (writes_sent == 0)
        fail("no write sent before the core reset");
      core_reset(20);
      // Accesses in the first cycle after the reset
      for (int i = 0; i < 20; i++)
        send(random_write(0, 31, 512, 8, 10));
      id = axi_push(1'b0, REG_STATUS, '0);
      axi_wait(id, 3000);
      if (axi_rdata.exists(id) && axi_rdata[id][0] != 1'b1)
        fail($sformatf("STATUS read right after the core reset returned %h before the clear ended", axi_rdata[id]));
      wait_idle(20000, "after the first core reset");
      check_state("after the first core reset");
      expect_reg(REG_REPLAYED, 0, 32'h7FF, "after the first core reset");

      // The peer's first HELD after our reset carries a wrong tag and is
      // ignored, and a LOG and a RETIRE before the right one are dropped
      // (tests/cases/murphi/write_before_link_reset.txt). LOGs after it are appended.
      held_wrong_first = 1'b1;
      core_reset(10);
      for (int i = 0; i < 3; i++)
        send(new_write(402, 8 * i, 1));
      wait_link_up();
      for (int i = 0; i < 3; i++)
        peer_log_next(500);
      wait_rx_drained();
      expect_reg(REG_LOG_COUNT, 3, 32'h7FF, "after the dropped LOG and three LOGs once linked");
      wait_idle(4000, "after a HELD with a wrong tag");
      check_state("after a HELD with a wrong tag");

      // Two core resets in a row; the HELD for the first LINK_RESET arrives in
      // the second life and is ignored (tests/cases/murphi/stale_held.txt)
      peer_holds_override = 9;
      stale_held_step = 1;
      core_reset(10);
      n = 0;
      while (expect_link_reset && n < 1000) begin
        @(negedge vif.clk);
        n++;
      end
      if (expect_link_reset)
        fail("no LINK_RESET after the first of two core resets");
      core_reset(10);
      for (int i = 0; i < 4; i++)
        send(new_write(404, 8 * i, 1));
      while (stale_held_step != 0)
        @(negedge vif.clk);
      wait_cycles(60);
      expect_reg(REG_STATUS, 32'h1, 32'h3, "LINK_UP after a HELD from the first life");
      wait_link_up();
      peer_holds_override = -1;
      wait_idle(4000, "after two core resets");
      expect_reg(REG_PEER_LOG, 13, 32'h7FF, "after HELD(9) from the second life and 4 writes");
      axi_write(REG_RETIRE, 32'(peer_log));
      wait_cycles(60);
      check_state("after two core resets");

      // Epoch: a late ACK from before the reset must not release the write that
      // reuses entry and sequence (tests/cases/murphi/case1_epoch_reset.txt)
      w1 = new_write(400, 0, 1);
      w1.hold_ack = 1'b1;
      send(w1);
      wait_until_sent(w1);
      core_reset(10);
      w2 = new_write(400, 0, 1);
      w2.hold_ack = 1'b1;
      send(w2);
      wait_until_sent(w2);
      if (w2.entry != w1.entry || w2.seq != w1.seq)
        note($sformatf("W2 took entry %0d sequence %0d, W1 had entry %0d sequence %0d", w2.entry, w2.seq, w1.entry, w1.seq));
      rx_push(make_ack(w1.entry, w1.epoch, w1.seq, w1.volume));
      wait_cycles(100);
      if (w2.state == W_HACKED)
        fail("the ACK of a write from before the core reset released the new write");
      release_ack(w2);
      wait_idle(4000, "after the epoch test");
      check_state("after the epoch test");

      // The peer still holds 1000 of our records: only 24 writes may go
      // (tests/cases/murphi/case2_no_held.txt)
      peer_holds_override = 1000;
      core_reset(10);
      sent_before = writes_sent;
      for (int i = 0; i < 30; i++)
        send(new_write(401, 8 * i, 1));
      wait_cycles(2500);
      if (writes_sent - sent_before != PEER_LOG_MAX - 1000)
        fail($sformatf("%0d writes sent with the peer holding 1000 records", writes_sent - sent_before));
      expect_reg(REG_PEER_LOG, PEER_LOG_MAX, 32'h7FF, "with the peer's log full");
      axi_write(REG_RETIRE, 2000);
      axi_write(REG_RETIRE, 0);
      // Every count bit but the top one
      axi_write(REG_RETIRE, 1023);
      wait_idle(4000, "after the RETIRE");
      peer_holds_override = -1;
      axi_write(REG_RETIRE, 32'(peer_log));
      wait_cycles(100);
      check_state("after the peer-log limit");

      // AXI accesses held as rst_n falls, on an aclk edge and between, with
      // the valids raised from two aclk edges before the fall to the first
      // aclk edge after it: none is taken from the second aclk edge after the
      // fall until READY, and one held across the reset acts after it
      // One loop over both, since the sign-off command's simulator loses the
      // outer index inside an inner loop that is not unrolled.
      /*verilator unroll_disable*/
      for (int k = 0; k < 6; k++) begin
        axi_meets_core_reset(1'b0, k / 3, k % 3, 6'h0);
        axi_meets_core_reset(1'b1, k / 3, k % 3, 6'(1 + k));
      end
      wait_idle(4000, "after the AXI accesses at core resets");
      check_state("after the AXI accesses at core resets");

      // Power-on reset returns the epoch; a core reset moves it on
      power_on();
      wait_link_up();
      for (int i = 0; i < 5; i++)
        send(random_write(0, 3, 64, 4, 0));
      wait_idle(4000, "after the power-on reset");
      expect_reg(REG_EPOCH, 32'(epoch_por), 32'hFF, "after power-on");

      // CONTROL as the last access before a core reset: INTAKE_EN returns to
      // its reset value of 1, and the write acts once, not again after the reset
      axi_write(REG_CONTROL, 32'h0);
      wait_cycles(20);
      core_reset(8);
      expect_reg(REG_CONTROL, 32'h1, 32'h1, "INTAKE_EN after a core reset that followed a CONTROL write of 0");
      for (int i = 0; i < 5; i++)
        send(random_write(0, 3, 64, 4, 0));
      wait_idle(4000, "after the last core reset");
      expect_reg(REG_EPOCH, 32'((epoch_por + 1) % 256), 32'hFF, "after power-on and one core reset");
      final_checks();
    endtask

    task automatic test_axi_reset();
      int id;
      logic [31:0] d;
      bit handed;
      int retires_before;
      int plc;
      int drops;
      // The peer holds 600 of our records, so a RETIRE that acts shows. The
      // power-on keeps aresetn high, so that only the power-on reset's own
      // synchronizer on aclk may release the AXI slave (an assertion in the
      // clock and reset unit checks it).
      peer_holds_override = 600;
      power_on(24, 1'b0);
      wait_link_up();
      peer_holds_override = -1;

      // Accesses cut by the AXI reset after the slave raised its readies and
      // before their handshake: a write of 1 to RETIRE with the data lines
      // changed to 0x2A in the reset and with them held, and a read of STATUS
      // with the address changed to ACK_DROPS, which is nonzero, in the reset.
      // None acts: no RETIRE on the link, PEER_LOG_COUNT and ACK_DROPS
      // unchanged, no response.
      expect_reg(REG_PEER_LOG, 600, 32'h7FF, "from the HELD");
      plc = peer_log;
      retires_before = retires_sent;
      axi_cut_at_ready(1'b1, REG_RETIRE, 32'd1, 1'b1, REG_RETIRE, 32'h2A,
                       "write of 1 to RETIRE cut, wdata 0x2A in the reset");
      axi_cut_at_ready(1'b1, REG_RETIRE, 32'd1, 1'b0, REG_RETIRE, 32'd1,
                       "write of 1 to RETIRE cut, lines held in the reset");
      wait_cycles(100);
      if (retires_sent != retires_before)
        fail($sformatf("%0d RETIRE messages sent for writes to RETIRE cut by an AXI reset before their handshake",
                       retires_sent - retires_before));
      expect_reg(REG_PEER_LOG, 32'(plc), 32'h7FF, "after writes to RETIRE cut before their handshake");
      // An ACK for a free entry, dropped and counted
      begin
        logic [127:0] m;
        m = make_count_msg(MSG_ACK, 0);
        m[123:118] = 6'(OWT_ENTRIES - 1);
        rx_push(m);
      end
      wait_rx_drained();
      drops = cnt_exp[CNT_ACK] - cnt_seen[CNT_ACK];
      if (drops == 0)
        fail("bench: ACK_DROPS is 0 before the cut read");
      axi_cut_at_ready(1'b0, REG_STATUS, 32'd0, 1'b1, REG_ACK_DROPS, 32'd0,
                       "read of STATUS cut, araddr ACK_DROPS in the reset");
      axi_cut_at_ready(1'b0, REG_STATUS, 32'd0, 1'b0, REG_STATUS, 32'd0,
                       "read of STATUS cut, lines held in the reset");
      expect_reg(REG_ACK_DROPS, 32'(drops), 32'hFFFF, "after a read cut before its handshake, its address ACK_DROPS in the reset");
      ack_lo = 20;
      ack_hi = 300;
      for (int i = 0; i < 150; i++)
        send(random_write(0, 63, 4096, 8, 10));
      axi_write(REG_OWT_SELECT, 32'h2A);
      axi_write(REG_CONTROL, 32'h1);
      wait_cycles(600);

      // Reset while a read is on its way, then an access in the first cycle after
      id = axi_push(1'b0, REG_ID, '0);
      wait_cycles(1);
      axi_reset(30);
      id = axi_push(1'b0, REG_ID, '0);
      axi_wait(id, 200);
      if (!axi_rdata.exists(id) || axi_rdata[id] != ID_VALUE)
        fail("ID read in the first cycle after the AXI reset");
      expect_reg(REG_OWT_SELECT, 32'h2A, 32'h3F, "after the AXI reset");
      expect_reg(REG_CONTROL, 32'h1, 32'h1, "after the AXI reset");

      // A RETIRE handed over just before the reset goes exactly once
      while (peer_log < 4)
        @(negedge vif.clk);
      retires_before = retire_commands_sent;
      id = axi_push(1'b1, REG_RETIRE, 32'd2);
      while (!(axi_busy && axi_cur.id == id && aw_done && w_done))
        @(negedge vif.clk);
      axi_reset(16);
      wait_cycles(200);
      if (retire_commands_sent - retires_before != 1)
        fail($sformatf("%0d RETIRE commands sent for one cut by the AXI reset", retire_commands_sent - retires_before));

      // Reset while the write data lags its address. The write acts only if
      // both halves were taken before the reset, and a slave may take the
      // address alone or wait for both, so the expected value follows the ports.
      axi_w_delay = 40;
      id = axi_push(1'b1, REG_OWT_SELECT, 32'h15);
      while (!(axi_busy && axi_cur.id == id && (aw_done || w_pend)))
        @(negedge vif.clk);
      wait_cycles(6);
      handed = axi_busy && axi_cur.id == id && aw_done && w_done;
      if (!handed && aw_done)
        note("the slave took the address alone before the AXI reset");
      axi_reset(12);
      axi_w_delay = -1;
      wait_cycles(4);
      axi_read(REG_OWT_SELECT, d);
      if (d[5:0] != (handed ? 6'h15 : 6'h2A))
        fail($sformatf("OWT_SELECT reads %h after a write %s handed over before the AXI reset", d,
                       handed ? "" : "not"));

      // Core registers and counters kept across the AXI reset
      for (int i = 0; i < 20; i++)
        send(random_write(0, 7, 128, 4, 40));
      wait_cycles(400);
      axi_reset(24);
      axi_w_skew = 6;
      bready_pct = 60;
      rready_pct = 60;
      final_checks();
    endtask

    task automatic test_replay();
      host_write w;
      longint base_before;
      int n;
      power_on();
      wait_link_up();
      replay_ready_pct = 30;

      // A log to replay, with two volumes that share a scoreboard word
      for (int i = 0; i < 40; i++)
        peer_log_next(8 + (i % 2));
      for (int i = 0; i < 40; i++)
        peer_log_next(20 + $urandom_range(9));
      wait_rx_drained();
      expect_reg(REG_LOG_COUNT, 32'(mlog_tail - mlog_base), 32'h7FF, "after the LOG burst");
      // Sequence faults
      peer_log_record(8, log_next[8] + 3);
      peer_log_record(9, log_next[9] - 1);
      wait_rx_drained();
      check_counters("after the LOG faults");

      // Replay by failover_req, with LOGs, a RETIRE and a second trigger
      // during it. The LOGs are appended and replayed, none is dropped
      // (tests/cases/murphi/case3_log_dropped_in_replay.txt).
      @(negedge vif.clk);
      set_failover(1'b1);
      wait_cycles(60);
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++)
        peer_log_next(8 + (i % 2));
      rx_push(make_count_msg(MSG_RETIRE, 30));
      wait_cycles(10);
      axi_write(REG_COMMAND, 32'h1);
      set_failover(1'b0);
      wait_cycles(20);
      set_failover(1'b1);
      wait_replay_done();
      expect_reg(REG_REPLAYED, 32'(replayed_exp), 32'h7FF, "after the first replay");
      expect_reg(REG_LOG_COUNT, 32'(mlog_tail - mlog_base), 32'h7FF, "after LOGs during a replay");
      check_counters("after LOGs during a replay");
      expect_reg(REG_EVENTS, 32'h2, 32'h2, "REPLAY_DONE");
      axi_write(REG_EVENTS, 32'h2);
      ev_replay_done = 1'b0;
      expect_reg(REG_EVENTS, 32'h0, 32'h2, "REPLAY_DONE after its clear");
      set_failover(1'b0);

      // A RETIRE frees exactly the oldest records; the next replay starts at the new oldest
      rx_push(make_count_msg(MSG_RETIRE, 5));
      wait_rx_drained();
      replay_ready_pct = 100;
      axi_write(REG_COMMAND, 32'h1);
      wait_replay_done();
      expect_reg(REG_REPLAYED, 32'(replayed_exp), 32'h7FF, "after the second replay");
      expect_reg(REG_STATUS, 32'h0, 32'h4, "REPLAY_ACTIVE after the replay");

      // A descriptor waiting for replay_ready stays valid and unchanged while
      // a RETIRE frees its record, and the replay then goes on from the new oldest
      replay_ready_pct = 0;
      base_before = mlog_base;
      axi_write(REG_COMMAND, 32'h1);
      n = 0;
      while (!rp_showing && n < 2000) begin
        @(negedge vif.clk);
        n++;
      end
      if (!rp_showing)
        fail("no replay descriptor presented");
      else if (rp_show_index != base_before)
        fail($sformatf("replay started at record %0d, the oldest is %0d", rp_show_index, base_before));
      rx_push(make_count_msg(MSG_RETIRE, 4));
      wait_rx_drained();
      wait_cycles(40);
      if (!rp_showing || !vif.replay_valid)
        fail("the replay descriptor was withdrawn when a RETIRE freed its record");
      replay_ready_pct = 100;
      wait_replay_done();
      expect_reg(REG_REPLAYED, 32'(replayed_exp), 32'h7FF, "after a replay with a freed descriptor");

      // Retire faults from the peer
      rx_push(make_count_msg(MSG_RETIRE, 0));
      rx_push(make_count_msg(MSG_RETIRE, int'(mlog_tail - mlog_base) + 1));
      wait_rx_drained();

      // Fill the log, one more is dropped, then free it all
      replay_ready_pct = 50;
      while (mlog_tail - mlog_base + rxq.size() < PEER_LOG_MAX) begin
        peer_log_next(100 + $urandom_range(50));
        if (rxq.size() > 32)
          wait_cycles(16);
      end
      wait_rx_drained();
      expect_reg(REG_LOG_COUNT, PEER_LOG_MAX, 32'h7FF, "with the log full");
      peer_log_record(300, 7);
      wait_rx_drained();
      // Host writes meanwhile
      for (int i = 0; i < 20; i++)
        send(random_write(0, 7, 64, 4, 10));
      axi_write(REG_COMMAND, 32'h1);
      wait_cycles(300);
      rx_push(make_count_msg(MSG_RETIRE, 600));
      for (int i = 0; i < 20; i++)
        peer_log_next(100 + $urandom_range(50));
      wait_replay_done(40000);
      wait_rx_drained();
      rx_push(make_count_msg(MSG_RETIRE, int'(mlog_tail - mlog_base)));
      wait_rx_drained();
      expect_reg(REG_LOG_COUNT, 0, 32'h7FF, "after freeing the log");
      // Empty replay
      axi_write(REG_COMMAND, 32'h1);
      wait_replay_done();
      expect_reg(REG_REPLAYED, 0, 32'h7FF, "after an empty replay");
      final_checks();
    endtask

    task automatic test_peer_reset();
      host_write held [$];
      host_write w;
      host_write a;
      host_write b;
      bit reused;
      int n;
      int aborted;
      int late_before;
      int helds_before;
      logic [31:0] r;
      int sent_before;
      logic [31:0] d;
      power_on();
      wait_link_up();

      // Write A, aborted by the peer's LINK_RESET, leaves a late ACK behind.
      // Write B on another volume takes A's entry with the same sequence 0,
      // and only the epoch, advanced by the LINK_RESET, tells the two apart
      // (tests/cases/murphi/ack_after_abort.txt).
      a = new_write(1, 0, 1);
      a.hold_ack = 1'b1;
      send(a);
      wait_until_sent(a);
      while (a.last_send_cycle < 0)
        @(negedge vif.clk);
      wait_cycles(4);
      rx_push(make_link_reset());
      wait_hacked(a, 2000);
      if (a.ack_status != 3)
        fail($sformatf("write A, sent before the peer's LINK_RESET, acked with status %0d", a.ack_status));
      while (held_expect.size() > 0)
        @(negedge vif.clk);
      take_fresh_entry(a.entry, 2, b, reused);
      if (reused) begin
        if (b.seq != a.seq || b.epoch == a.epoch)
          fail($sformatf("write B took sequence %0d epoch %0d, write A had sequence %0d epoch %0d",
                         b.seq, b.epoch, a.seq, a.epoch));
        rx_push(make_ack(a.entry, a.epoch, a.seq, a.volume));
        wait_rx_drained();
        wait_cycles(60);
        if (b.state == W_HACKED)
          fail("the late ACK of write A, aborted by the peer's LINK_RESET, released write B in its entry");
        check_counters("after the late ACK of an aborted write");
      end
      release_all_acks();
      wait_idle(6000, "after the late ACK of an aborted write");
      check_state("after the late ACK of an aborted write");

      // LINK_RESET from the peer at link_rx in each cycle around a write's
      // header. A header that leaves before or in the cycle it is taken ends
      // with status 3, a later one waits for the HELD reply. The ports cannot
      // pick the cycle, so the sweep covers it
      // (tests/cases/murphi/send_meets_link_reset.txt).
      aborted = 0;
      late_before = late_headers;
      /*verilator unroll_disable*/
      for (int k = 0; k < 14; k++) begin
        w = new_write(90 + k, 0, 1);
        w.hold_ack = 1'b1;
        send(w);
        while (w.first_cycle < 0)
          @(negedge vif.clk);
        helds_before = helds_sent;
        rx_push(make_link_reset(), w.first_cycle + 12 + k);
        wait_until_sent(w);
        while (helds_sent == helds_before)
          @(negedge vif.clk);
        if (w.state == W_SENT)
          release_ack(w);
        wait_hacked(w, 600);
        if (w.ack_status == 3) begin
          aborted++;
          forget_held_ack(w);
        end
        wait_cycles(4);
      end
      note($sformatf("LINK_RESET sweep: %0d of 14 writes aborted, %0d headers left after the LINK_RESET reached link_rx",
                     aborted, late_headers - late_before));
      if (aborted == 0 || aborted == 14)
        fail($sformatf("LINK_RESET sweep did not straddle the header: %0d of 14 aborted", aborted));
      check_state("after the LINK_RESET sweep");

      // ACK and LINK_RESET back to back in both orders and at gaps of up to 3
      // cycles, with a second write waiting to reuse the entry. The write
      // ends once, with status 0 or 3, and a mark never reaches the new write
      // (tests/cases/murphi/ack_meets_abort.txt). The second write overlaps
      // the first, so some passes insert it as the first frees with status 0
      // or 3 (tests/cases/murphi/insert_meets_free.txt).
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        longint due;
        a = new_write(110 + k, 0, 1);
        a.hold_ack = 1'b1;
        send(a);
        wait_until_sent(a);
        while (a.last_send_cycle < 0)
          @(negedge vif.clk);
        wait_cycles(4);
        b = new_write(110 + k, 0, 1);
        b.hold_ack = 1'b1;
        due = now + 2;
        if (k < 4) begin
          release_ack(a, 2);
          rx_push(make_link_reset(), due + k);
        end else begin
          rx_push(make_link_reset(), due);
          release_ack(a, 2 + k - 4);
        end
        send(b);
        wait_hacked(a, 600);
        while (held_expect.size() > 0)
          @(negedge vif.clk);
        wait_until_sent(b);
        wait_cycles(20);
        read_owt(b.entry, r);
        if (r[0] != 1'b1 || r[3] != 1'b0)
          fail($sformatf("OWT_ENTRY of tag %0d (entry %0d) reads %h after the write it overlaps left, expected valid with no youngest",
                         b.tag, b.entry, r));
        if (b.state == W_HACKED)
          fail($sformatf("write tag %0d in entry %0d acked without its ACK", b.tag, b.entry));
        release_ack(b);
        wait_hacked(b, 600);
      end
      check_state("after ACKs meeting LINK_RESETs");

      // The link credits run out exactly at the end of two writes, and the
      // peer's LINK_RESET comes with a third write waiting. When credits come
      // back the HELD reply must leave before that WRITE header
      // (tests/cases/murphi/write_before_held_reply.txt).
      while (credit_due.size() > 0)
        @(negedge vif.clk);
      // Two single-sector writes spend the whole pool of 16 credits
      credit_hold = 1'b1;
      a = new_write(130, 0, 1);
      a.hold_ack = 1'b1;
      b = new_write(131, 0, 1);
      b.hold_ack = 1'b1;
      send(a);
      send(b);
      while (b.last_send_cycle < 0)
        @(negedge vif.clk);
      w = new_write(132, 0, 1);
      send(w);
      while (w.state != W_DONE)
        @(negedge vif.clk);
      wait_cycles(20);
      helds_before = helds_sent;
      rx_push(make_link_reset());
      wait_cycles(60);
      if (helds_sent != helds_before || w.state != W_DONE)
        fail("the HELD reply or a WRITE left with no link credit");
      credit_hold = 1'b0;
      wait_hacked(a, 600);
      wait_hacked(b, 600);
      forget_held_ack(a);
      forget_held_ack(b);
      wait_hacked(w, 2000);
      if (w.ack_status != 0)
        fail($sformatf("write tag %0d, inserted before the peer's LINK_RESET and sent after the HELD reply, acked with status %0d",
                       w.tag, w.ack_status));
      check_state("after a LINK_RESET with no link credit");

      // The peer holds 1020 records after our reset: 4 writes go and the rest wait
      // (tests/cases/murphi/case2_no_held.txt)
      peer_holds_override = 1020;
      core_reset(10);
      wait_link_up();
      peer_holds_override = -1;
      sent_before = writes_sent;
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        w = new_write(50 + i, 64 * i, 2);
        w.hold_ack = 1'b1;
        send(w);
        held.push_back(w);
      end
      wait_cycles(1500);
      if (writes_sent - sent_before != PEER_LOG_MAX - 1020)
        fail($sformatf("%0d writes sent with 4 places in the peer's log", writes_sent - sent_before));
      // Records of the peer before its reset
      for (int i = 0; i < 5; i++)
        peer_log_next(70);
      wait_rx_drained();

      // LINK_RESET from the peer: the sent writes end with status 3
      // (tests/cases/murphi/case4_no_abort.txt), the waiting ones go on, and
      // only after the HELD reply (tests/cases/murphi/write_before_held_reply.txt)
      rx_push(make_link_reset());
      // The first LOG of a volume after it is taken whatever its sequence
      // (tests/cases/murphi/case5_expected_zero.txt)
      forget_log_sequences();
      peer_log_next(70);
      peer_log_next(70);
      peer_log_record(70, 3);
      wait_rx_drained();
      wait_cycles(300);
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        if (held[i].state != W_HACKED || held[i].ack_status != 3)
          fail($sformatf("write tag %0d sent before the peer's LINK_RESET: state %s status %0d", held[i].tag,
                         held[i].state.name(), held[i].ack_status));
      // Their late ACKs are dropped, and writes over the same blocks complete
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        rx_push(make_ack(held[i].entry, held[i].epoch, held[i].seq, held[i].volume));
        send(new_write(50 + i, 64 * i + 1, 1));
      end
      for (int i = 4; i < 10; i++)
        wait_until_sent(held[i], 3000);
      expect_reg(REG_EVENTS, 32'h1, 32'h1, "PEER_RESET");
      axi_write(REG_EVENTS, 32'h0);
      expect_reg(REG_EVENTS, 32'h1, 32'h1, "PEER_RESET after writing 0");
      axi_write(REG_EVENTS, 32'h1);
      ev_peer_reset = 1'b0;
      expect_reg(REG_EVENTS, 32'h0, 32'h1, "PEER_RESET after its clear");
      // The six that waited and the four over the aborted blocks
      expect_reg(REG_PEER_LOG, 10, 32'h7FF, "after the peer's LINK_RESET");
      release_all_acks();
      wait_idle(6000, "after the peer's LINK_RESET");
      check_state("after the peer's LINK_RESET");

      // The peer's LINK_RESET, with a new tag, arrives while our link is still
      // down after our own reset, and our first LINK_RESET is lost in the
      // peer's reset. Our LINK_RESET goes again with its tag, ahead of the
      // HELD reply, and writes wait for our HELD
      // (tests/cases/murphi/lost_link_reset.txt).
      peer_reset_in_link_down = 1'b1;
      core_reset(10);
      for (int i = 0; i < 3; i++)
        send(new_write(403, 8 * i, 1));
      wait_link_up();
      n = 0;
      while ((held_expect.size() > 0 || link_reset_resends > 0) && n < 2000) begin
        @(negedge vif.clk);
        n++;
      end
      if (link_reset_resends > 0)
        fail("our LINK_RESET was not sent again after the peer's LINK_RESET during our link-down");
      wait_idle(4000, "after a peer LINK_RESET during our link-down");
      expect_reg(REG_EVENTS, 32'h1, 32'h1, "PEER_RESET after a peer LINK_RESET during our link-down");
      axi_write(REG_EVENTS, 32'h1);
      ev_peer_reset = 1'b0;
      check_state("after a peer LINK_RESET during our link-down");

      // The peer's LINK_RESET in the cycle in which a waiting write's release
      // is picked (review finding M6)
      wait_link_up();
      abort_meets_pick_passes();

      // Overlapping writes ended by one LINK_RESET leave oldest first
      abort_overlap_order();

      // RETIRE commands swept across the peer's LINK_RESET
      retire_meets_peer_reset_rounds(40);
      if (lone_after_data == 0)
        fail("bench: no message went alone after data beats, so link_tx_data 0 was not checked there");

      // Again in traffic, the link quiet at the moment it arrives
      ack_lo = 200;
      ack_hi = 900;
      for (int i = 0; i < 50; i++)
        send(random_write(0, 15, 256, 8, 10));
      wait_cycles(1500);
      peer_link_reset();
      forget_log_sequences();
      for (int i = 0; i < 30; i++)
        peer_log_next(80 + (i % 3));
      for (int i = 0; i < 30; i++)
        send(random_write(0, 15, 256, 8, 10));
      final_checks();
    endtask

    // W2 overlaps W1 and is acked while it waits for W1. The peer's LINK_RESET
    // comes two link cycles after W1's ACK, so W1 leaves by the fast path and
    // the abort cycle (edges t + 6 to t + 7) is the first cycle in which the
    // slow search sees W2 clear. The abort ends W2, so it must leave with
    // status 3 and count in ABORTS (tests/cases/murphi/abort_meets_slow_pick.txt).
    // The second pass sends W2's ACK early, right after its last beat.
    // Run alone by test=abort_meets_pick, and within test=peer_reset, which
    // keeps the bench within the command's twelve runs.
    task automatic test_abort_meets_pick();
      power_on();
      wait_link_up();
      abort_meets_pick_passes();
      final_checks();
    endtask

    task automatic abort_meets_pick_passes();
      host_write first;
      host_write second;
      longint ack_edge;
      int aborts_before;
      int drops_before;

      /*verilator unroll_disable*/
      for (int pass = 0; pass < 2; pass++) begin
        first = new_write(7, 48'h100 + 48'h1000 * pass, 8);
        first.hold_ack = 1'b1;
        second = new_write(7, 48'h104 + 48'h1000 * pass, 8);
        second.hold_ack = 1'b1;
        send(first);
        send(second);
        while (second.last_send_cycle < 0)
          @(negedge vif.clk);
        wait_rx_drained();
        read_counters();
        aborts_before = cnt_seen[CNT_ABORT];
        drops_before = cnt_seen[CNT_ACK];

        // ACK(W1) at link_rx on edge t, ACK(W2) on t + 1 (or earlier), LINK_RESET on t + 2
        ack_edge = now + 4;
        if (pass == 1) begin
          release_ack(second);
          wait_cycles(4);
          ack_edge = now + 4;
        end
        release_ack(first, int'(ack_edge - now));
        if (pass == 0)
          release_ack(second, int'(ack_edge + 1 - now));
        rx_push(make_link_reset(), ack_edge + 2);
        wait_hacked(first, 300);
        wait_hacked(second, 300);
        note($sformatf("pass %0d: ACK of tag %0d at edge %0d, LINK_RESET at edge %0d, host acks after edges %0d (tag %0d, status %0d) and %0d (tag %0d, status %0d)",
                       pass, first.tag, ack_edge, ack_edge + 2, first.hack_cycle - 1, first.tag, first.ack_status,
                       second.hack_cycle - 1, second.tag, second.ack_status));
        if (first.hack_cycle - 1 != ack_edge + HOST_ACK_LATENCY)
          fail($sformatf("pass %0d: W1 (tag %0d) host ack after edge %0d, expected %0d by the fast path", pass,
                         first.tag, first.hack_cycle - 1, ack_edge + HOST_ACK_LATENCY));
        if (first.ack_status != 0)
          fail($sformatf("pass %0d: W1 (tag %0d), released before the abort, acked with status %0d", pass,
                         first.tag, first.ack_status));
        if (second.ack_status != 3)
          fail($sformatf("pass %0d: W2 (tag %0d), acked but waiting for W1 when the abort ended it, acked with status %0d after edge %0d, expected 3",
                         pass, second.tag, second.ack_status, second.hack_cycle - 1));
        while (held_expect.size() > 0)
          @(negedge vif.clk);
        wait_cycles(20);
        read_counters();
        if (cnt_seen[CNT_ACK] != drops_before)
          fail($sformatf("pass %0d: %0d ACKs dropped, so W2 was not acked before the abort", pass,
                         cnt_seen[CNT_ACK] - drops_before));
        if (cnt_seen[CNT_ABORT] - aborts_before != 1)
          fail($sformatf("pass %0d: ABORTS counted %0d write_aborted pulses, expected 1 for W2", pass,
                         cnt_seen[CNT_ABORT] - aborts_before));
        check_state($sformatf("after pass %0d", pass));
      end
    endtask

    // Writes ended by one LINK_RESET leave oldest first where they overlap.
    // Pads on volumes 200 to 202 take entries 0 to 2, O (volume 300, LBA 0,
    // 8 sectors) takes entry 3 and is sent, the pad in entry 0 is acked and
    // leaves, and Y (volume 300, LBA 4, 2 sectors, its match vector naming O)
    // takes entry 0 and is sent. The peer's LINK_RESET ends all four with
    // status 3, and O's host ack must come before Y's although Y has the
    // lower entry.
    task automatic abort_overlap_order();
      host_write pad [3];
      host_write o;
      host_write y;
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        pad[i] = new_write(200 + i, 0, 1);
        pad[i].hold_ack = 1'b1;
        send(pad[i]);
      end
      o = new_write(300, 0, 8);
      o.hold_ack = 1'b1;
      send(o);
      while (o.last_send_cycle < 0)
        @(negedge vif.clk);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++)
        if (pad[i].entry != i)
          note($sformatf("abort order: pad tag %0d in entry %0d, expected %0d", pad[i].tag, pad[i].entry, i));
      release_ack(pad[0]);
      wait_hacked(pad[0], 300);
      y = new_write(300, 4, 2);
      y.hold_ack = 1'b1;
      send(y);
      while (y.last_send_cycle < 0)
        @(negedge vif.clk);
      if (y.entry >= o.entry)
        note($sformatf("abort order: Y (tag %0d) in entry %0d, O (tag %0d) in entry %0d", y.tag, y.entry, o.tag, o.entry));
      if (y.older.size() != 1 || y.older[0] != int'(o.id))
        fail($sformatf("bench: Y (tag %0d) is not recorded as overlapping O (tag %0d)", y.tag, o.tag));
      wait_cycles(4);
      rx_push(make_link_reset());
      wait_hacked(o, 600);
      wait_hacked(y, 600);
      wait_hacked(pad[1], 600);
      wait_hacked(pad[2], 600);
      note($sformatf("abort order: O (tag %0d, entry %0d) host ack after edge %0d status %0d, Y (tag %0d, entry %0d) after edge %0d status %0d",
                     o.tag, o.entry, o.hack_cycle - 1, o.ack_status, y.tag, y.entry, y.hack_cycle - 1, y.ack_status));
      if (o.ack_status != 3 || y.ack_status != 3)
        fail($sformatf("O (tag %0d) and Y (tag %0d), sent before the peer's LINK_RESET, acked with status %0d and %0d, expected 3",
                       o.tag, y.tag, o.ack_status, y.ack_status));
      if (y.hack_cycle < o.hack_cycle)
        fail($sformatf("Y (tag %0d, entry %0d) got its host ack with status %0d before O (tag %0d, entry %0d), the older write it overlaps",
                       y.tag, y.entry, y.ack_status, o.tag, o.entry));
      forget_held_ack(o);
      forget_held_ack(y);
      forget_held_ack(pad[1]);
      forget_held_ack(pad[2]);
      while (held_expect.size() > 0)
        @(negedge vif.clk);
      wait_idle(4000, "after overlapping writes ended by one LINK_RESET");
      check_state("after overlapping writes ended by one LINK_RESET");
    endtask

    // A RETIRE command meets the peer's LINK_RESET, taken at edge P. A command
    // that waits in transmit (there just before P, or from P + 1 or P + 2) must
    // not leave behind our HELD reply, which leaves from P + 1, and is dropped
    // without a count; one that comes once PEER_LOG_COUNT is 0 is refused and
    // counted. The peer's log after its reset holds only what we sent after
    // that HELD, so no RETIRE may leave between the HELD and a command
    // accepted after the LINK_RESET. The AXI handover of RETIRE(5) or RETIRE(1)
    // is swept over the cycles around the one in which the LINK_RESET reaches
    // link_rx, with PEER_LOG_COUNT at 12 to 30, two sent writes waiting for
    // their ACKs, and in half the rounds a write whose header waits for the
    // HELD and leaves right after it, so that a RETIRE let through rides on
    // its beats and would free its record on the peer.
    // Run alone by test=retire_meets_peer_reset, and within test=peer_reset.
    task automatic test_retire_meets_peer_reset();
      power_on();
      wait_link_up();
      retire_meets_peer_reset_rounds(40);
      final_checks();
    endtask

    task automatic retire_meets_peer_reset_rounds(int rounds);
      host_write t [2];
      host_write w;
      host_write pad;
      int lw;
      int h;
      int d;
      int d_act;
      int n;
      bit with_w;
      bit w_after_held;
      longint s_nom;
      longint a0;
      longint rx_at;
      int id;
      int err_before;
      int sent_before;
      int after_before;
      int held_before;
      int helds_before;
      int delta;
      int sent;
      int pad_lba;
      int right_after [2];
      string kind;

      // Cycles from a 4-sector write's first beat to its header on link_tx,
      // and from the start of an AXI write to its handover, on an idle link
      wait_idle(4000, "before the RETIRE sweep");
      w = new_write(149, 0, 4);
      send(w);
      wait_until_sent(w);
      lw = int'(w.send_cycle - w.first_cycle);
      wait_hacked(w, 600);
      a0 = now + 10;
      if ((a0 - aclk_low_tick) % 2 != 0)
        a0++;
      axi_start_at = a0;
      axi_write(REG_OWT_SELECT, 32'h0);
      h = int'(last_axi_handover - a0);
      note($sformatf("RETIRE sweep: header %0d cycles after the first beat, AXI handover %0d cycles after the start", lw, h));
      pad_lba = 0;
      right_after[0] = 0;
      right_after[1] = 0;

      /*verilator unroll_disable*/
      for (int k = 0; k < rounds; k++) begin
        d = -9 + (k % 10);
        with_w = ((k / 10) % 2) == 0;
        n = (k < rounds / 2) ? 5 : 1;

        // PEER_LOG_COUNT 12 to 30
        if (peer_log < 12) begin
          for (int i = peer_log; i < 14; i++) begin
            pad = new_write(140 + (i % 4), 16 * pad_lba, 1);
            pad_lba++;
            send(pad);
          end
          wait_idle(6000, "while filling the peer's log before a RETIRE round");
        end
        if (peer_log > 30) begin
          axi_write(REG_RETIRE, 32'(peer_log - 14));
          wait_idle(6000, "after a RETIRE before a RETIRE round");
        end

        // Good writes waiting in the table
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
          t[i] = new_write(146 + i, 16 * k, 1);
          t[i].hold_ack = 1'b1;
          send(t[i]);
        end
        while (t[1].last_send_cycle < 0)
          @(negedge vif.clk);
        wait_cycles(8);
        read_counters();
        err_before = cnt_seen[CNT_RETIRE];
        sent_before = retires_sent;
        after_before = retires_after_reset;
        held_before = retires_before_held;
        helds_before = helds_sent;

        // The LINK_RESET reaches link_rx at s; W's header would issue three
        // cycles after that, while the HELD reply blocks it
        if (with_w) begin
          w = new_write(148, 16 * k, 4);
          w.hold_ack = 1'b1;
          send(w);
          while (w.first_cycle < 0)
            @(negedge vif.clk);
          s_nom = w.first_cycle + lw - 6;
        end else begin
          s_nom = now + 40;
        end
        // The handover lands d cycles after s; the AXI master starts only at
        // an aclk edge, so s moves back by one where needed
        a0 = s_nom + d - h;
        if ((a0 - aclk_low_tick) % 2 != 0)
          a0--;
        rx_at = a0 + h - d;
        if (a0 <= now + 1)
          fail($sformatf("bench: RETIRE round %0d starts its AXI write at %0d, too late", k, a0));
        rx_push(make_link_reset(), rx_at);
        axi_start_at = a0;
        id = axi_push(1'b1, REG_RETIRE, 32'(n));
        axi_wait(id);
        while (helds_sent == helds_before)
          @(negedge vif.clk);
        if (with_w)
          wait_until_sent(w);
        wait_cycles(60);

        d_act = int'(last_retire_handover - last_peer_reset);
        read_counters();
        delta = cnt_seen[CNT_RETIRE] - err_before;
        sent = retires_sent - sent_before;
        w_after_held = with_w && w.state == W_SENT;
        if (w_after_held && w.send_cycle - retire_dropped_at <= 4)
          right_after[n == 1]++;
        kind = !with_w ? "no write" : w_after_held ? $sformatf("write sent %0d cycles after the HELD", w.send_cycle - retire_dropped_at) :
               "write sent before the LINK_RESET";
        note($sformatf("RETIRE round %0d: RETIRE(%0d) handed over %0d cycles after the LINK_RESET reached link_rx (aimed %0d), %s: %0d RETIREs sent, %0d before the HELD, %0d after it, RETIRE_ERRORS +%0d",
                       k, n, d_act, d, kind, sent, retires_before_held - held_before,
                       retires_after_reset - after_before, delta));

        // A command handed over once the LINK_RESET is at link_rx is refused and counted
        if (d_act >= -1 && (delta != 1 || sent != 0))
          fail($sformatf("RETIRE round %0d: RETIRE(%0d) handed over %0d cycles after the peer's LINK_RESET reached link_rx: %0d sent, RETIRE_ERRORS +%0d, expected refused and counted once",
                         k, n, d_act, sent, delta));
        // One accepted before it leaves before the HELD or is dropped without a count
        if (d_act <= -4 && delta != 0)
          fail($sformatf("RETIRE round %0d: RETIRE(%0d) handed over %0d cycles before the peer's LINK_RESET reached link_rx: RETIRE_ERRORS +%0d, expected no count",
                         k, n, -d_act, delta));
        if (delta > 1 || (sent > 0 && delta != 0))
          fail($sformatf("RETIRE round %0d: RETIRE(%0d) %0d cycles from the LINK_RESET: %0d sent and RETIRE_ERRORS +%0d",
                         k, n, d_act, sent, delta));

        forget_held_ack(t[0]);
        forget_held_ack(t[1]);
        wait_hacked(t[0], 600);
        wait_hacked(t[1], 600);
        if (with_w) begin
          if (w.state == W_SENT)
            release_ack(w);
          else
            forget_held_ack(w);
          wait_hacked(w, 600);
        end
        wait_idle(6000, "after a RETIRE round");
        check_state($sformatf("after RETIRE round %0d", k));
      end
      note($sformatf("RETIRE sweep: the write left right after the HELD in %0d rounds with RETIRE(5) and %0d with RETIRE(1)",
                     right_after[0], right_after[1]));
      if (right_after[1] == 0)
        fail("bench: no RETIRE(1) round had a write leave right after the HELD reply");
    endtask

    task automatic test_backpressure();
      int started;
      power_on();
      wait_link_up();
      ack_lo = 10;
      ack_hi = 300;

      // Credit starvation
      for (int i = 0; i < 40; i++)
        send(random_write(0, 31, 1024, 8, 0));
      wait_cycles(200);
      credit_hold = 1'b1;
      wait_cycles(200);
      // RETIRE commands waiting for credits may merge. PEER_LOG_COUNT drops only
      // when the RETIRE leaves, and a command beyond the count less the waiting
      // ones is refused.
      if (peer_log < 4)
        fail("bench: no records in the peer's log to retire");
      axi_write(REG_RETIRE, 1);
      axi_write(REG_RETIRE, 2);
      axi_write(REG_RETIRE, 32'(peer_log - 2));
      expect_reg(REG_PEER_LOG, 32'(peer_log), 32'h7FF, "with two RETIREs waiting for credits");
      wait_cycles(1300);
      credit_hold = 1'b0;
      wait_idle(12000, "after credit starvation");
      check_counters("after credit starvation");
      note($sformatf("%0d RETIRE messages carried %0d commands, %0d merged", retires_sent, retire_commands_sent,
                     retires_merged));

      // Full staging behind a stalled cache port
      cache_stall = 1'b1;
      started = 0;
      for (int i = 0; i < 12; i++)
        send(new_write(40, 64 * i, 8));
      wait_cycles(1500);
      foreach (all_writes[k])
        if (all_writes[k].volume == 40 && all_writes[k].state != W_QUEUED)
          started++;
      if (started != STAGING)
        fail($sformatf("%0d writes taken with the cache port stalled, staging has %0d slots", started, STAGING));
      cache_stall = 1'b0;
      wait_idle(12000, "after the cache stall");

      // RETIRE commands while long writes crawl behind a slow cache port. A
      // message inside a write must ride on the write's next beat.
      cache_ready_pct = 30;
      for (int i = 0; i < 4; i++) begin
        host_write w;
        w = new_write(41, 64 * i, 8);
        send(w);
        wait_until_sent(w);
        if (peer_log < 2)
          fail("bench: no records in the peer's log to retire");
        axi_write(REG_RETIRE, 1);
      end
      wait_idle(12000, "after the RETIREs inside slow writes");
      cache_ready_pct = 100;

      // Host acks held back
      hack_stall = 1'b1;
      ack_lo = 10;
      ack_hi = 60;
      for (int i = 0; i < 40; i++)
        send(random_write(0, 3, 64, 2, 20));
      wait_cycles(1500);
      hack_stall = 1'b0;
      wait_idle(12000, "after the host-ack stall");

      // Everything random
      cache_ready_pct = 40;
      hack_ready_pct = 40;
      host_valid_pct = 70;
      credit_lo = 1;
      credit_hi = 40;
      for (int i = 0; i < 120; i++)
        send(random_write(0, 15, 300, 8, 15));
      final_checks();
    endtask

    task automatic test_registers();
      logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h054, 12'h05C, 12'h068, 12'h100, 12'h800, 12'hFFC};
      host_write w2;
      logic [31:0] d;
      host_write w;
      int id;
      int retires_before;
      power_on();
      wait_link_up();
      expect_reg(REG_ID, ID_VALUE, '1, "ID");
      expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL at reset");
      check_state("after power-on");
      expect_reg(REG_REPLAYED, 0, 32'h7FF, "REPLAYED at reset");
      axi_write(REG_ID, 32'h0);
      expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
      axi_write(REG_OWT_SELECT, 32'hFFFF_FFFF);
      expect_reg(REG_OWT_SELECT, 32'h3F, 32'h3F, "OWT_SELECT");
      axi_write(REG_OWT_SELECT, 32'h5);
      expect_reg(REG_OWT_SELECT, 32'h5, 32'h3F, "OWT_SELECT");
      expect_reg(REG_OWT_ENTRY, 32'h0, 32'h7, "a free entry");
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], d);
        axi_write(unmapped[i], 32'hFFFF_FFFF);
      end
      expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL after unmapped writes");
      check_counters("after unmapped accesses");

      // INTAKE_EN holds new writes back
      axi_write(REG_CONTROL, 32'h0);
      wait_cycles(8);
      w = new_write(5, 0, 2);
      send(w);
      wait_cycles(300);
      if (w.state != W_QUEUED)
        fail("a write was taken with INTAKE_EN at 0");
      axi_write(REG_CONTROL, 32'h1);
      wait_hacked(w, 2000);
      // Cleared during a long write: that write finishes, the next waits
      host_valid_pct = 20;
      w = new_write(5, 100, 8);
      send(w);
      w2 = new_write(5, 200, 1);
      send(w2);
      while (w.state == W_QUEUED)
        @(negedge vif.clk);
      axi_write(REG_CONTROL, 32'h0);
      wait_cycles(600);
      if (w.state == W_INTAKE || w.state == W_QUEUED)
        fail("the write under way when INTAKE_EN fell was not finished");
      if (w2.state != W_QUEUED)
        fail("a new write was taken with INTAKE_EN at 0");
      host_valid_pct = 100;
      axi_write(REG_CONTROL, 32'h1);
      wait_idle(4000, "after INTAKE_EN");

      // Commands and clear-on-read counters in mid traffic
      ack_lo = 30;
      ack_hi = 300;
      for (int i = 0; i < 100; i++)
        send(random_write(0, 31, 400, 8, 25));
      wait_cycles(800);
      retires_before = retire_commands_sent;
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        axi_write(REG_RETIRE, 32'(1 + (i % 3)));
        axi_read(REG_GUARD_ERRORS, d);
        axi_read(REG_REFTAG_ERRORS, d);
        wait_cycles($urandom_range(40));
      end
      axi_write(REG_RETIRE, 32'h0);
      axi_write(REG_RETIRE, 32'd2047);
      axi_write(REG_COMMAND, 32'h1);
      wait_replay_done();
      expect_reg(REG_EVENTS, 32'h2, 32'h2, "REPLAY_DONE after an empty replay");
      axi_write(REG_EVENTS, 32'h2);
      ev_replay_done = 1'b0;
      axi_write(REG_COMMAND, 32'h0);
      wait_idle(20000, "after the register traffic");
      if (retire_commands_sent - retires_before != 10)
        fail($sformatf("%0d of 10 RETIRE commands sent", retire_commands_sent - retires_before));
      check_state("after the register traffic");
      expect_reg(REG_GUARD_ERRORS, 0, 32'hFFFF, "GUARD_ERRORS read twice");

      // PEER_RESET event
      peer_link_reset();
      expect_reg(REG_EVENTS, 32'h1, 32'h3, "PEER_RESET");
      axi_write(REG_EVENTS, 32'h1);
      ev_peer_reset = 1'b0;
      expect_reg(REG_EVENTS, 32'h0, 32'h3, "EVENTS after the clear");
      final_checks();
    endtask

    task automatic test_random();
      int events;
      peer_waits_grant = 1'($urandom_range(1));
      power_on();
      wait_link_up();
      ack_lo = $urandom_range(20, 5);
      ack_hi = $urandom_range(900, 100);
      cache_ready_pct = $urandom_range(100, 50);
      hack_ready_pct = $urandom_range(100, 50);
      replay_ready_pct = $urandom_range(100, 30);
      host_valid_pct = $urandom_range(100, 60);
      credit_lo = 1;
      credit_hi = $urandom_range(30, 4);
      axi_w_skew = 3;
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 40; i++)
          send(random_write(0, 24, 256, 8, 15));
        for (int i = 0; i < 20; i++)
          peer_log_next(300 + $urandom_range(20));
        wait_cycles($urandom_range(1200, 300));
        case ($urandom_range(5))
          0: begin
            if (mlog_tail - mlog_base > 10)
              rx_push(make_count_msg(MSG_RETIRE, $urandom_range(10, 1)));
          end
          1: begin
            axi_write(REG_COMMAND, 32'h1);
          end
          2: begin
            if (peer_log > 8)
              axi_write(REG_RETIRE, $urandom_range(8, 1));
          end
          3: begin
            wait_rx_drained();
            peer_link_reset();
            forget_log_sequences();
          end
          4: begin
            axi_reset($urandom_range(30, 4));
          end
          default: begin
            wait_rx_drained();
            core_reset($urandom_range(30, 4));
            forget_log_sequences();
          end
        endcase
        read_counters();
      end
      wait_replay_done(40000);
      final_checks();
    endtask

    // --------------------------------------------------------------------------

    task automatic main();
      crc_init();
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.851;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      void'($urandom(seed));
      for (int v = 0; v < 512; v++) begin
        pexp[v] = -1;
        lseq[v] = 0;
      end
      // Reference check of the CRC: "123456789" gives D0DB
      begin
        logic [15:0] c;
        c = 16'h0000;
        /*verilator unroll_disable*/
        for (int i = 0; i < 9; i++)
          c = crc_byte(c, 8'h31 + 8'(i));
        if (c != 16'hD0DB)
          fail($sformatf("bench CRC16 T10-DIF of 123456789 is %h", c));
      end
      $display("test %s seed %0d period %0.3f ns OWT_ENTRIES %0d", test_name, seed, period_ns, OWT_ENTRIES);
      case (test_name)
        "workload":     test_workload();
        "scan_shift":   test_scan_shift();
        "ordering":     test_ordering();
        "errors":       test_errors();
        "core_reset":   test_core_reset();
        "axi_reset":    test_axi_reset();
        "replay":       test_replay();
        "peer_reset":   test_peer_reset();
        "abort_meets_pick": test_abort_meets_pick();
        "retire_meets_peer_reset": test_retire_meets_peer_reset();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "random":       test_random();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          finish_run();
        end
      endcase
    endtask

  endclass

endpackage
