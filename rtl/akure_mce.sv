// Akure-MCE mirrored write-cache commit engine, top level

module akure_mce #(
  parameter int OWT_ENTRIES = 42
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // host intake
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [511:0] host_in_data,
  input  logic         host_in_first,
  input  logic         host_in_last,
  input  logic [127:0] host_in_desc,
  input  logic [63:0]  host_in_pi,

  // host ack
  output logic         host_ack_valid,
  input  logic         host_ack_ready,
  output logic [15:0]  host_ack_tag,
  output logic [2:0]   host_ack_queue,
  output logic [1:0]   host_ack_status,

  // cache write
  output logic         cache_wr_valid,
  input  logic         cache_wr_ready,
  output logic [23:0]  cache_wr_addr,
  output logic [511:0] cache_wr_data,

  // link
  output logic         link_tx_valid,
  output logic [511:0] link_tx_data,
  output logic [127:0] link_tx_side,
  input  logic         link_tx_credit,
  input  logic         link_rx_valid,
  input  logic [127:0] link_rx_msg,
  output logic         link_rx_credit,

  // replay
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [127:0] replay_desc,
  input  logic         failover_req,
  output logic         failover_active,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // pass-through
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Clocks and resets. Groups 1 to 3 get their flops in the layout, by
  // location, so their clocks have no load here yet.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] core_clk;
  // verilator lint_on UNUSEDSIGNAL
  logic       axi_clk;
  logic       core_rst;
  logic       axi_rst;
  logic       core_ready;
  logic [7:0] epoch;
  logic       failover_start;
  logic       local_sb_ready;
  logic       peer_sb_ready;
  logic       link_reset_taken;

  mce_clk_rst u_clk_rst (
    .clk(clk),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .por_n(por_n),
    .aresetn(aresetn),
    .failover_req(failover_req),
    .local_sb_ready(local_sb_ready),
    .peer_sb_ready(peer_sb_ready),
    .link_reset_taken(link_reset_taken),
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .core_ready(core_ready),
    .epoch(epoch),
    .failover_start(failover_start)
  );

  // Nets between units
  logic                              intake_enable;
  logic                              stage_wr_valid;
  logic [2:0]                        stage_wr_slot;
  logic [5:0]                        stage_wr_beat;
  logic [511:0]                      stage_wr_data;
  logic                              stage_rd_valid;
  logic                              stage_rd_ready;
  logic [2:0]                        stage_rd_slot;
  logic [5:0]                        stage_rd_beat;
  logic [511:0]                      stage_rd_data;
  logic                              slot_free_valid;
  logic [2:0]                        slot_free_slot;
  logic                              wq_valid;
  logic [127:0]                      wq_desc;
  logic [2:0]                        wq_slot;
  logic                              wq_pop;
  logic                              err_valid;
  logic                              err_ready;
  logic [15:0]                       err_tag;
  logic [2:0]                        err_queue;
  logic [1:0]                        err_status;
  logic                              guard_error;
  logic                              reftag_error;

  logic                              seq_req_valid;
  logic                              seq_req_ready;
  logic [8:0]                        seq_req_volume;
  logic                              seq_req_check;
  logic [23:0]                       seq_req_seq;
  logic                              seq_rsp_valid;
  logic [23:0]                       seq_rsp_seq;
  // verilator lint_off UNUSEDSIGNAL
  logic                              seq_rsp_ok;
  // verilator lint_on UNUSEDSIGNAL

  logic [7:0]                        ring_avail;
  logic [7:0][5:0]                   ring_lowest;
  logic                              ring_alloc_valid;
  logic [2:0]                        ring_alloc_queue;
  logic                              ring_wr_valid;
  logic [2:0]                        ring_wr_queue;
  logic [5:0]                        ring_wr_slot;
  logic [127:0]                      ring_wr_desc;
  logic                              ring_rd_valid;
  logic                              ring_rd_ready;
  logic [2:0]                        ring_rd_queue;
  logic [5:0]                        ring_rd_slot;
  logic [127:0]                      ring_rd_data;
  logic                              ring_free_valid;
  logic [2:0]                        ring_free_queue;
  logic [5:0]                        ring_free_slot;

  logic                              ins_valid;
  logic [5:0]                        ins_entry;
  logic [23:0]                       ins_seq;
  logic [2:0]                        ins_slot;
  logic [127:0]                      ins_desc;
  logic                              sent_valid;
  logic [5:0]                        sent_entry;

  logic                              ack_mark_valid;
  logic [5:0]                        ack_mark_entry;
  logic                              abort_start;
  logic                              free_valid;
  logic [5:0]                        free_entry;
  logic [OWT_ENTRIES-1:0]            entry_valid;
  logic [OWT_ENTRIES-1:0]            entry_sent;
  logic [OWT_ENTRIES-1:0]            entry_acked;
  logic [OWT_ENTRIES-1:0]            entry_clear;
  logic [OWT_ENTRIES-1:0][23:0]      entry_seq;
  logic [OWT_ENTRIES-1:0][8:0]       entry_volume;
  logic [OWT_ENTRIES-1:0][2:0]       entry_queue;
  logic [OWT_ENTRIES-1:0][5:0]       entry_ring_slot;
  logic [5:0]                        owt_select;
  logic [31:0]                       owt_info;
  logic [6:0]                        open_count;
  logic                              table_full;
  logic                              ack_drop;
  logic                              write_aborted;

  logic                              ack_valid;
  logic [5:0]                        ack_entry;
  logic [7:0]                        ack_epoch;
  logic [23:0]                       ack_seq;
  logic [8:0]                        ack_volume;
  logic                              peer_reset;
  logic                              held_valid;
  logic [10:0]                       held_count;
  logic                              reply_valid;
  logic [10:0]                       reply_count;
  logic                              reply_taken;
  logic [7:0]                        held_tag;
  logic [7:0]                        reply_tag;
  logic                              resend_link_reset;
  logic                              retire_cmd_valid;
  logic [10:0]                       retire_cmd_count;
  logic                              retire_refused;
  logic [10:0]                       peer_log_count;
  logic                              link_up;

  logic                              peer_clear;
  logic                              peer_req_valid;
  logic                              peer_req_ready;
  logic [8:0]                        peer_req_volume;
  logic                              peer_req_check;
  logic [23:0]                       peer_req_seq;
  logic                              peer_rsp_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0]                       peer_rsp_seq;
  // verilator lint_on UNUSEDSIGNAL
  logic                              peer_rsp_ok;

  logic                              log_append_valid;
  logic [127:0]                      log_append_data;
  logic                              log_free_valid;
  logic [10:0]                       log_free_count;
  logic [10:0]                       log_free_head;
  logic [10:0]                       log_head;
  logic [10:0]                       log_tail;
  logic [10:0]                       log_occupancy;
  logic                              log_rd_valid;
  logic [9:0]                        log_rd_ptr;
  logic                              log_rd_grant;
  logic                              log_rd_data_valid;
  logic [127:0]                      log_rd_data;
  logic                              log_drop;
  logic                              retire_error;

  logic                              replay_command;
  logic                              replay_done;
  logic [10:0]                       replayed;

  // Write path
  mce_intake u_intake (
    .clk(core_clk[0]),
    .rst(core_rst),
    .core_ready(core_ready),
    .intake_enable(intake_enable),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_in_data(host_in_data),
    .host_in_first(host_in_first),
    .host_in_last(host_in_last),
    .host_in_desc(host_in_desc),
    .host_in_pi(host_in_pi),
    .stage_wr_valid(stage_wr_valid),
    .stage_wr_slot(stage_wr_slot),
    .stage_wr_beat(stage_wr_beat),
    .stage_wr_data(stage_wr_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .wq_valid(wq_valid),
    .wq_desc(wq_desc),
    .wq_slot(wq_slot),
    .wq_pop(wq_pop),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_tag(err_tag),
    .err_queue(err_queue),
    .err_status(err_status),
    .guard_error(guard_error),
    .reftag_error(reftag_error)
  );

  mce_staging u_staging (
    .clk(core_clk[0]),
    .scan_mode(scan_mode),
    .wr_valid(stage_wr_valid),
    .wr_slot(stage_wr_slot),
    .wr_beat(stage_wr_beat),
    .wr_data(stage_wr_data),
    .rd_valid(stage_rd_valid),
    .rd_ready(stage_rd_ready),
    .rd_slot(stage_rd_slot),
    .rd_beat(stage_rd_beat),
    .rd_data(stage_rd_data)
  );

  mce_desc_ring u_desc_ring (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .avail(ring_avail),
    .lowest(ring_lowest),
    .alloc_valid(ring_alloc_valid),
    .alloc_queue(ring_alloc_queue),
    .wr_valid(ring_wr_valid),
    .wr_queue(ring_wr_queue),
    .wr_slot(ring_wr_slot),
    .wr_desc(ring_wr_desc),
    .rd_valid(ring_rd_valid),
    .rd_ready(ring_rd_ready),
    .rd_queue(ring_rd_queue),
    .rd_slot(ring_rd_slot),
    .rd_data(ring_rd_data),
    .free_valid(ring_free_valid),
    .free_queue(ring_free_queue),
    .free_slot(ring_free_slot)
  );

  mce_seq_sb u_seq_local (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .clear(1'b0),
    .ready(local_sb_ready),
    .req_valid(seq_req_valid),
    .req_ready(seq_req_ready),
    .req_volume(seq_req_volume),
    .req_check(seq_req_check),
    .req_seq(seq_req_seq),
    .rsp_valid(seq_rsp_valid),
    .rsp_seq(seq_rsp_seq),
    .rsp_ok(seq_rsp_ok)
  );

  mce_owt #(
    .OWT_ENTRIES(OWT_ENTRIES)
  ) u_owt (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_en(scan_en),
    .wq_valid(wq_valid),
    .wq_desc(wq_desc),
    .wq_slot(wq_slot),
    .wq_pop(wq_pop),
    .seq_req_valid(seq_req_valid),
    .seq_req_ready(seq_req_ready),
    .seq_req_volume(seq_req_volume),
    .seq_req_check(seq_req_check),
    .seq_req_seq(seq_req_seq),
    .seq_rsp_valid(seq_rsp_valid),
    .seq_rsp_seq(seq_rsp_seq),
    .ring_avail(ring_avail),
    .ring_lowest(ring_lowest),
    .ring_alloc_valid(ring_alloc_valid),
    .ring_alloc_queue(ring_alloc_queue),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_queue(ring_wr_queue),
    .ring_wr_slot(ring_wr_slot),
    .ring_wr_desc(ring_wr_desc),
    .ins_valid(ins_valid),
    .ins_entry(ins_entry),
    .ins_seq(ins_seq),
    .ins_slot(ins_slot),
    .ins_desc(ins_desc),
    .sent_valid(sent_valid),
    .sent_entry(sent_entry),
    .ack_mark_valid(ack_mark_valid),
    .ack_mark_entry(ack_mark_entry),
    .abort_start(abort_start),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .entry_valid(entry_valid),
    .entry_sent(entry_sent),
    .entry_acked(entry_acked),
    .entry_clear(entry_clear),
    .entry_seq(entry_seq),
    .entry_volume(entry_volume),
    .entry_queue(entry_queue),
    .entry_ring_slot(entry_ring_slot),
    .owt_select(owt_select),
    .owt_info(owt_info),
    .open_count(open_count),
    .table_full(table_full)
  );

  mce_retire #(
    .OWT_ENTRIES(OWT_ENTRIES)
  ) u_retire (
    .clk(core_clk[0]),
    .rst(core_rst),
    .epoch(epoch),
    .ack_valid(ack_valid),
    .ack_entry(ack_entry),
    .ack_epoch(ack_epoch),
    .ack_seq(ack_seq),
    .ack_volume(ack_volume),
    .peer_reset(peer_reset),
    .entry_valid(entry_valid),
    .entry_sent(entry_sent),
    .entry_acked(entry_acked),
    .entry_clear(entry_clear),
    .entry_seq(entry_seq),
    .entry_volume(entry_volume),
    .entry_queue(entry_queue),
    .entry_ring_slot(entry_ring_slot),
    .sent_valid(sent_valid),
    .sent_entry(sent_entry),
    .ack_mark_valid(ack_mark_valid),
    .ack_mark_entry(ack_mark_entry),
    .abort_start(abort_start),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_queue(ring_rd_queue),
    .ring_rd_slot(ring_rd_slot),
    .ring_rd_ready(ring_rd_ready),
    .ring_rd_data(ring_rd_data),
    .ring_free_valid(ring_free_valid),
    .ring_free_queue(ring_free_queue),
    .ring_free_slot(ring_free_slot),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_tag(err_tag),
    .err_queue(err_queue),
    .err_status(err_status),
    .host_ack_valid(host_ack_valid),
    .host_ack_ready(host_ack_ready),
    .host_ack_tag(host_ack_tag),
    .host_ack_queue(host_ack_queue),
    .host_ack_status(host_ack_status),
    .ack_drop(ack_drop),
    .write_aborted(write_aborted)
  );

  mce_tx u_tx (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .epoch(epoch),
    .ins_valid(ins_valid),
    .ins_entry(ins_entry),
    .ins_seq(ins_seq),
    .ins_slot(ins_slot),
    .ins_desc(ins_desc),
    .sent_valid(sent_valid),
    .sent_entry(sent_entry),
    .stage_rd_valid(stage_rd_valid),
    .stage_rd_ready(stage_rd_ready),
    .stage_rd_slot(stage_rd_slot),
    .stage_rd_beat(stage_rd_beat),
    .stage_rd_data(stage_rd_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .link_tx_valid(link_tx_valid),
    .link_tx_data(link_tx_data),
    .link_tx_side(link_tx_side),
    .link_tx_credit(link_tx_credit),
    .cache_wr_valid(cache_wr_valid),
    .cache_wr_ready(cache_wr_ready),
    .cache_wr_addr(cache_wr_addr),
    .cache_wr_data(cache_wr_data),
    .link_reset_taken(link_reset_taken),
    .peer_reset(peer_reset),
    .held_valid(held_valid),
    .held_count(held_count),
    .held_tag(held_tag),
    .reply_valid(reply_valid),
    .reply_count(reply_count),
    .reply_tag(reply_tag),
    .reply_taken(reply_taken),
    .resend_link_reset(resend_link_reset),
    .retire_cmd_valid(retire_cmd_valid),
    .retire_cmd_count(retire_cmd_count),
    .retire_refused(retire_refused),
    .peer_log_count(peer_log_count),
    .link_up(link_up)
  );

  // Receive path and mirror log
  mce_seq_sb u_seq_peer (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .clear(peer_clear),
    .ready(peer_sb_ready),
    .req_valid(peer_req_valid),
    .req_ready(peer_req_ready),
    .req_volume(peer_req_volume),
    .req_check(peer_req_check),
    .req_seq(peer_req_seq),
    .rsp_valid(peer_rsp_valid),
    .rsp_seq(peer_rsp_seq),
    .rsp_ok(peer_rsp_ok)
  );

  mce_rx u_rx (
    .clk(core_clk[0]),
    .rst(core_rst),
    .core_ready(core_ready),
    .link_rx_valid(link_rx_valid),
    .link_rx_msg(link_rx_msg),
    .link_rx_credit(link_rx_credit),
    .ack_valid(ack_valid),
    .ack_entry(ack_entry),
    .ack_epoch(ack_epoch),
    .ack_seq(ack_seq),
    .ack_volume(ack_volume),
    .peer_reset(peer_reset),
    .link_reset_taken(link_reset_taken),
    .link_up(link_up),
    .held_valid(held_valid),
    .held_count(held_count),
    .held_tag(held_tag),
    .reply_valid(reply_valid),
    .reply_count(reply_count),
    .reply_tag(reply_tag),
    .reply_taken(reply_taken),
    .resend_link_reset(resend_link_reset),
    .sb_ready(peer_sb_ready),
    .sb_clear(peer_clear),
    .sb_req_valid(peer_req_valid),
    .sb_req_ready(peer_req_ready),
    .sb_req_volume(peer_req_volume),
    .sb_req_check(peer_req_check),
    .sb_req_seq(peer_req_seq),
    .sb_rsp_valid(peer_rsp_valid),
    .sb_rsp_ok(peer_rsp_ok),
    .log_append_valid(log_append_valid),
    .log_append_data(log_append_data),
    .log_free_valid(log_free_valid),
    .log_free_count(log_free_count),
    .log_free_head(log_free_head),
    .log_drop(log_drop),
    .retire_error(retire_error)
  );

  mce_mlog u_mlog (
    .clk(core_clk[0]),
    .rst(core_rst),
    .scan_mode(scan_mode),
    .append_valid(log_append_valid),
    .append_data(log_append_data),
    .free_valid(log_free_valid),
    .free_head(log_free_head),
    .head(log_head),
    .tail(log_tail),
    .occupancy(log_occupancy),
    .rd_valid(log_rd_valid),
    .rd_ptr(log_rd_ptr),
    .rd_grant(log_rd_grant),
    .rd_data_valid(log_rd_data_valid),
    .rd_data(log_rd_data)
  );

  mce_replay u_replay (
    .clk(core_clk[0]),
    .rst(core_rst),
    .start_failover(failover_start),
    .start_command(replay_command),
    .log_head(log_head),
    .log_tail(log_tail),
    .log_free_valid(log_free_valid),
    .log_free_count(log_free_count),
    .rd_valid(log_rd_valid),
    .rd_ptr(log_rd_ptr),
    .rd_grant(log_rd_grant),
    .rd_data_valid(log_rd_data_valid),
    .rd_data(log_rd_data),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_desc(replay_desc),
    .failover_active(failover_active),
    .replay_done(replay_done),
    .replayed(replayed)
  );

  // Registers
  mce_csr u_csr (
    .clk(core_clk[0]),
    .rst(core_rst),
    .aclk(axi_clk),
    .axi_rst(axi_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_ready(core_ready),
    .epoch(epoch),
    .intake_enable(intake_enable),
    .retire_cmd_valid(retire_cmd_valid),
    .retire_cmd_count(retire_cmd_count),
    .retire_refused(retire_refused),
    .replay_command(replay_command),
    .owt_select(owt_select),
    .owt_info(owt_info),
    .peer_log_count(peer_log_count),
    .link_up(link_up),
    .open_count(open_count),
    .table_full(table_full),
    .log_count(log_occupancy),
    .replay_active(failover_active),
    .replayed(replayed),
    .guard_error(guard_error),
    .reftag_error(reftag_error),
    .ack_drop(ack_drop),
    .write_aborted(write_aborted),
    .log_drop(log_drop),
    .retire_error(retire_error),
    .peer_reset(peer_reset),
    .replay_done(replay_done)
  );

  mce_passthru u_passthru (
    .clk(core_clk[0]),
    .rst(core_rst),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

endmodule
