// Link transmit and cache write.
// Inserted writes are sent in insert order. A beat is issued when a link credit is left and the cache
// buffer has a place for it: the staging read goes out in the issue cycle, the data is in the staging
// capture registers two cycles later, and the next edge loads the link port registers and the cache buffer
// together. The first beat carries the WRITE header on the sideband; LINK_RESET, HELD and RETIRE ride on
// a later beat of the same write or go alone between writes. LINK_RESET goes first after reset and carries
// our own tag, and no WRITE goes before the HELD with that tag has arrived, while a HELD reply is pending or
// while the peer's log could overflow.
module mce_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [7:0]   epoch,

  // inserted writes
  input  logic         ins_valid,
  input  logic [5:0]   ins_entry,
  input  logic [23:0]  ins_seq,
  input  logic [2:0]   ins_slot,
  input  logic [127:0] ins_desc,
  output logic         sent_valid,
  output logic [5:0]   sent_entry,

  // staging read
  output logic         stage_rd_valid,
  input  logic         stage_rd_ready,
  output logic [2:0]   stage_rd_slot,
  output logic [5:0]   stage_rd_beat,
  input  logic [511:0] stage_rd_data,
  output logic         slot_free_valid,
  output logic [2:0]   slot_free_slot,

  // link transmit port
  output logic         link_tx_valid,
  output logic [511:0] link_tx_data,
  output logic [127:0] link_tx_side,
  input  logic         link_tx_credit,

  // cache write port
  output logic         cache_wr_valid,
  input  logic         cache_wr_ready,
  output logic [23:0]  cache_wr_addr,
  output logic [511:0] cache_wr_data,

  // link control from receive
  input  logic         link_reset_taken,
  input  logic         peer_reset,
  input  logic         held_valid,
  input  logic [10:0]  held_count,
  input  logic [7:0]   held_tag,
  input  logic         reply_valid,
  input  logic [10:0]  reply_count,
  input  logic [7:0]   reply_tag,
  output logic         reply_taken,
  input  logic         resend_link_reset,

  // retire command
  input  logic         retire_cmd_valid,
  input  logic [10:0]  retire_cmd_count,
  output logic         retire_refused,

  // status
  output logic [10:0]  peer_log_count,
  output logic         link_up
);

  localparam int DEPTH = 4;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_RETIRE = 4'd4;
  localparam logic [3:0] TYPE_LINK_RESET = 4'd5;
  localparam logic [3:0] TYPE_HELD = 4'd6;

  // insert queue
  logic [7:0][5:0]   q_entry;
  logic [7:0][23:0]  q_seq;
  logic [7:0][2:0]   q_slot;
  logic [7:0][8:0]   q_volume;
  logic [7:0][47:0]  q_lba;
  logic [7:0][2:0]   q_sectors;
  logic [7:0][23:0]  q_cache;
  logic [2:0]        q_head_q;
  logic [2:0]        q_tail_q;
  logic [3:0]        q_count_q;
  logic              q_pop;

  // link state
  logic         credit_in_q;
  logic [7:0]   credit_q;
  logic         link_reset_pending_q;
  logic         tag_sent_q;
  logic [7:0]   own_tag_q;
  logic [7:0]   link_reset_tag;
  logic         resend;
  logic         held_accept;
  logic [10:0]  plc_q;
  logic [10:0]  retire_pending_q;
  logic         reply_block_q;
  logic         cmd_q_valid;
  logic [10:0]  cmd_q_count;
  logic [11:0]  retire_room_q;
  logic         retire_drop_q;
  logic         retire_drop;

  // issue
  logic [5:0]   beat_q;
  logic         head_valid;
  logic         is_first;
  logic         is_last;
  logic         write_allowed;
  logic         credit_ok;
  logic         cache_room;
  logic         beat_go;
  logic         message_link_reset;
  logic         message_held;
  logic         message_retire;
  logic         message_any;
  logic         message_go;
  logic         link_go;
  logic [127:0] side;
  logic [11:0]  plc_next_writes;

  // issue pipeline
  logic         t1_valid;
  logic         t1_beat;
  logic         t1_first;
  logic         t1_last;
  logic         t1_retire;
  logic [10:0]  t1_retire_count;
  logic [5:0]   t1_entry;
  logic [2:0]   t1_slot;
  logic [23:0]  t1_cache_addr;
  logic [127:0] t1_side;
  logic         t2_valid;
  logic         t2_beat;
  logic         t2_first;
  logic         t2_last;
  logic         t2_retire;
  logic [10:0]  t2_retire_count;
  logic [5:0]   t2_entry;
  logic [2:0]   t2_slot;
  logic [23:0]  t2_cache_addr;
  logic [127:0] t2_side;

  // cache buffer and port registers
  logic [DEPTH-1:0][535:0] cbuf_q;
  logic [2:0]   cbuf_count_q;
  logic [1:0]   cbuf_head_q;
  logic [1:0]   cbuf_tail_q;
  logic [535:0] new_beat;
  logic         skid_ready;
  logic         from_buffer;
  logic         into_buffer;
  logic         to_port_valid;
  logic [535:0] to_port;
  logic         port_load;
  logic         port_gclk;
  logic         skid_q_valid;
  logic [535:0] skid_q;

  // insert queue
  always_ff @(posedge clk) begin
    if (rst) begin
      q_head_q <= 3'd0;
      q_tail_q <= 3'd0;
      q_count_q <= 4'd0;
    end else begin
      q_count_q <= q_count_q + {3'd0, ins_valid} - {3'd0, q_pop};
      if (ins_valid) begin
        q_tail_q <= q_tail_q + 3'd1;
      end
      if (q_pop) begin
        q_head_q <= q_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      q_entry[q_tail_q] <= ins_entry;
      q_seq[q_tail_q] <= ins_seq;
      q_slot[q_tail_q] <= ins_slot;
      q_volume[q_tail_q] <= ins_desc[30:22];
      q_lba[q_tail_q] <= ins_desc[79:32];
      q_sectors[q_tail_q] <= ins_desc[21:19];
      q_cache[q_tail_q] <= ins_desc[103:80];
    end
  end

  // link credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= 1'b0;
      credit_q <= 8'd0;
    end else begin
      credit_in_q <= link_tx_credit;
      credit_q <= credit_q + {7'd0, credit_in_q} - {7'd0, link_go};
    end
  end

  // issue decision
  assign head_valid = q_count_q != 4'd0;
  assign is_first = beat_q == 6'd0;
  assign is_last = beat_q == {q_sectors[q_head_q], 3'b111};
  assign credit_ok = credit_q != 8'd0;
  assign cache_room = ({1'b0, cbuf_count_q} + {3'd0, t1_beat} + {3'd0, t2_beat}) < 4'(DEPTH);
  assign plc_next_writes = {1'b0, plc_q} + {11'd0, t1_valid & t1_first} + {11'd0, t2_valid & t2_first};
  assign write_allowed = ~is_first | (~link_reset_pending_q & ~reply_valid & link_up & (plc_next_writes < 12'd1024));
  assign beat_go = core_ready & head_valid & write_allowed & credit_ok & cache_room & stage_rd_ready;

  assign resend = resend_link_reset & ~link_up & tag_sent_q;
  assign message_link_reset = link_reset_pending_q;
  // A resend request holds the HELD back for its cycle, so the LINK_RESET leaves first.
  assign message_held = ~link_reset_pending_q & ~resend_link_reset & reply_valid & ~reply_block_q;
  assign message_retire = ~link_reset_pending_q & ~message_held & ~retire_drop & (retire_pending_q != 11'd0);
  assign message_any = message_link_reset | message_held | message_retire;

  // A message rides on a beat other than a write's first, or goes alone between writes. The link has no
  // data flag, so a lone message inside a write would be taken as one of its beats.
  assign message_go = core_ready & message_any & credit_ok & (beat_go ? ~is_first : is_first);
  assign link_go = beat_go | message_go;
  assign q_pop = beat_go & is_last;

  always_comb begin
    if (beat_go && is_first) begin
      side = {TYPE_WRITE, q_entry[q_head_q], epoch, q_seq[q_head_q], q_volume[q_head_q], q_lba[q_head_q],
              q_sectors[q_head_q], q_cache[q_head_q], 2'b00};
    end else if (message_go && message_link_reset) begin
      side = {TYPE_LINK_RESET, 6'd0, link_reset_tag, 110'd0};
    end else if (message_go && message_held) begin
      side = {TYPE_HELD, 6'd0, reply_tag, 99'd0, reply_count};
    end else if (message_go && message_retire) begin
      side = {TYPE_RETIRE, 113'd0, retire_pending_q};
    end else begin
      side = 128'd0;
    end
  end

  assign stage_rd_valid = beat_go;
  assign stage_rd_slot = q_slot[q_head_q];
  assign stage_rd_beat = beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 6'd0;
    end else if (beat_go) begin
      beat_q <= is_last ? 6'd0 : beat_q + 6'd1;
    end
  end

  // Own tag: the epoch when our first LINK_RESET leaves, kept for the resends and the HELD check.
  assign link_reset_tag = tag_sent_q ? own_tag_q : epoch;

  always_ff @(posedge clk) begin
    if (!tag_sent_q) begin
      own_tag_q <= epoch;
    end
  end

  // link reset first, held replies, retire commands
  // A resend that comes while a LINK_RESET is leaving is dropped, because the one leaving already follows
  // the peer's reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_reset_pending_q <= 1'b1;
      tag_sent_q <= 1'b0;
      reply_block_q <= 1'b0;
      reply_taken <= 1'b0;
    end else begin
      if (message_go && message_link_reset) begin
        link_reset_pending_q <= 1'b0;
        tag_sent_q <= 1'b1;
      end else if (resend) begin
        link_reset_pending_q <= 1'b1;
      end
      reply_taken <= message_go & message_held;
      reply_block_q <= message_go & message_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_q_valid <= 1'b0;
      cmd_q_count <= 11'd0;
      retire_room_q <= 12'd0;
    end else begin
      cmd_q_valid <= retire_cmd_valid;
      cmd_q_count <= retire_cmd_count;
      retire_room_q <= peer_reset ? 12'd0 :
                       {1'b0, plc_q} - {1'b0, retire_pending_q} - {1'b0, t1_retire_count} - {1'b0, t2_retire_count};
    end
  end

  // A peer's LINK_RESET ends the records that a RETIRE would free. Our HELD reply can leave from the cycle
  // after the take, while peer_reset comes two cycles later, so from the take to peer_reset no RETIRE
  // leaves and the pending count and any command are dropped without a count. From peer_reset on, a
  // command meets a room of 0 and is refused.
  assign retire_drop = link_reset_taken | retire_drop_q | peer_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_drop_q <= 1'b0;
    end else begin
      retire_drop_q <= link_reset_taken;
    end
  end

  // A command adds to a RETIRE not yet sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending_q <= 11'd0;
      retire_refused <= 1'b0;
    end else begin
      retire_refused <= 1'b0;
      if (peer_reset) begin
        retire_pending_q <= 11'd0;
        retire_refused <= cmd_q_valid;
      end else if (retire_drop) begin
        retire_pending_q <= 11'd0;
      end else if (cmd_q_valid && cmd_q_count != 11'd0 && !retire_room_q[11] &&
                   {1'b0, cmd_q_count} <= retire_room_q) begin
        if (message_go && message_retire) begin
          retire_pending_q <= cmd_q_count;
        end else begin
          retire_pending_q <= retire_pending_q + cmd_q_count;
        end
      end else begin
        retire_refused <= cmd_q_valid;
        if (message_go && message_retire) begin
          retire_pending_q <= 11'd0;
        end
      end
    end
  end

  // issue pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t1_beat <= 1'b0;
      t1_first <= 1'b0;
      t1_last <= 1'b0;
      t1_retire <= 1'b0;
      t1_retire_count <= 11'd0;
      t2_valid <= 1'b0;
      t2_beat <= 1'b0;
      t2_first <= 1'b0;
      t2_last <= 1'b0;
      t2_retire <= 1'b0;
      t2_retire_count <= 11'd0;
    end else begin
      t1_valid <= link_go;
      t1_beat <= beat_go;
      t1_first <= beat_go & is_first;
      t1_last <= beat_go & is_last;
      t1_retire <= message_go & message_retire;
      t1_retire_count <= (message_go & message_retire) ? retire_pending_q : 11'd0;
      t2_valid <= t1_valid;
      t2_beat <= t1_beat;
      t2_first <= t1_first;
      t2_last <= t1_last;
      t2_retire <= t1_retire;
      t2_retire_count <= t1_retire_count;
    end
  end

  always_ff @(posedge clk) begin
    t1_entry <= q_entry[q_head_q];
    t1_slot <= q_slot[q_head_q];
    t1_cache_addr <= q_cache[q_head_q] + {18'd0, beat_q};
    t1_side <= side;
    t2_entry <= t1_entry;
    t2_slot <= t1_slot;
    t2_cache_addr <= t1_cache_addr;
    t2_side <= t1_side;
  end

  // peer log count
  // Only the HELD that answers our own LINK_RESET counts; one left over from an earlier life is ignored.
  assign held_accept = held_valid & ~link_up & tag_sent_q & (held_tag == own_tag_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      plc_q <= 11'd0;
      link_up <= 1'b0;
    end else begin
      if (held_accept) begin
        link_up <= 1'b1;
      end
      if (peer_reset) begin
        plc_q <= 11'd0;
      end else if (held_accept) begin
        plc_q <= held_count;
      end else if (t2_valid && t2_first) begin
        plc_q <= plc_q + 11'd1;
      end else if (t2_retire) begin
        plc_q <= (t2_retire_count > plc_q) ? 11'd0 : plc_q - t2_retire_count;
      end
    end
  end

  assign peer_log_count = plc_q;

  // link port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      link_tx_valid <= 1'b0;
      sent_valid <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      link_tx_valid <= t2_valid;
      sent_valid <= t2_valid & t2_first;
      slot_free_valid <= t2_beat & t2_last;
    end
  end

  // A message alone carries zero data.
  always_ff @(posedge clk) begin
    if (t2_valid) begin
      link_tx_data <= t2_beat ? stage_rd_data : 512'd0;
      link_tx_side <= t2_side;
    end
    sent_entry <= t2_entry;
    slot_free_slot <= t2_slot;
  end

  // cache buffer with bypass into the port registers
  assign new_beat = {t2_cache_addr, stage_rd_data};
  assign skid_ready = ~skid_q_valid;
  assign from_buffer = (cbuf_count_q != 3'd0) & skid_ready;
  assign to_port_valid = (cbuf_count_q != 3'd0) | t2_beat;
  assign to_port = (cbuf_count_q != 3'd0) ? cbuf_q[cbuf_head_q] : new_beat;
  assign into_buffer = t2_beat & ((cbuf_count_q != 3'd0) | ~skid_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cbuf_count_q <= 3'd0;
      cbuf_head_q <= 2'd0;
      cbuf_tail_q <= 2'd0;
    end else begin
      cbuf_count_q <= cbuf_count_q + {2'd0, into_buffer} - {2'd0, from_buffer};
      if (from_buffer) begin
        cbuf_head_q <= cbuf_head_q + 2'd1;
      end
      if (into_buffer) begin
        cbuf_tail_q <= cbuf_tail_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (into_buffer) begin
      cbuf_q[cbuf_tail_q] <= new_beat;
    end
  end

  // Port registers with a skid register. A valid/ready port cannot hold its data without the ready input
  // in the load decision, so cache_wr_ready goes only to the two valid flops and to the enable of a clock
  // gate on the 536 port data flops. The skid register loads whenever it is empty, so it never waits on ready.
  assign port_load = ~cache_wr_valid | cache_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_wr_valid <= 1'b0;
      skid_q_valid <= 1'b0;
    end else if (port_load) begin
      cache_wr_valid <= skid_q_valid | (to_port_valid & skid_ready);
      skid_q_valid <= 1'b0;
    end else begin
      skid_q_valid <= skid_q_valid | (to_port_valid & skid_ready);
    end
  end

  mce_clk_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    {cache_wr_addr, cache_wr_data} <= skid_q_valid ? skid_q : to_port;
  end

  always_ff @(posedge clk) begin
    if (skid_ready) begin
      skid_q <= to_port;
    end
  end

  logic unused_desc_bits;

  assign unused_desc_bits = ^{ins_desc[127:104], ins_desc[31], ins_desc[18:0]};

  // checks
  a_credit_spent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    link_go |-> credit_q != 8'd0);
  a_cache_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cbuf_count_q <= 3'(DEPTH));
  a_insert_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    q_count_q <= 4'd8);
  a_held_before_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (beat_go && is_first) |-> !reply_valid && !link_reset_pending_q);
  a_no_lone_message_in_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (message_go && !beat_go) |-> is_first);

endmodule
