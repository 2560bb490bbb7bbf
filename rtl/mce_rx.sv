// Link receive. Messages from link_rx wait in an 8-deep queue and are handled
// in order, one a cycle. ACK goes straight to ack retire, LOG is checked by the
// peer scoreboard and appended to the mirror log, RETIRE frees the oldest log
// records, LINK_RESET asks transmit for a HELD reply, clears the peer
// scoreboard and steps the epoch, and HELD goes to transmit. Until our own
// HELD has come back, LOG and RETIRE are dropped. Each message taken returns
// one credit, and eight are granted once the core is ready.

module mce_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,

  // link receive port
  input  logic         link_rx_valid,
  input  logic [127:0] link_rx_msg,
  output logic         link_rx_credit,

  // ack retire
  output logic         ack_valid,
  output logic [5:0]   ack_entry,
  output logic [7:0]   ack_epoch,
  output logic [23:0]  ack_seq,
  output logic [8:0]   ack_volume,
  output logic         peer_reset,

  // epoch
  output logic         link_reset_taken,

  // transmit
  input  logic         link_up,
  output logic         held_valid,
  output logic [10:0]  held_count,
  output logic [7:0]   held_tag,
  output logic         reply_valid,
  output logic [10:0]  reply_count,
  output logic [7:0]   reply_tag,
  input  logic         reply_taken,
  output logic         resend_link_reset,

  // peer sequence scoreboard
  input  logic         sb_ready,
  output logic         sb_clear,
  output logic         sb_req_valid,
  input  logic         sb_req_ready,
  output logic [8:0]   sb_req_volume,
  output logic         sb_req_check,
  output logic [23:0]  sb_req_seq,
  input  logic         sb_rsp_valid,
  input  logic         sb_rsp_ok,

  // mirror log
  output logic         log_append_valid,
  output logic [127:0] log_append_data,
  output logic         log_free_valid,
  output logic [10:0]  log_free_count,
  output logic [10:0]  log_free_head,

  // events
  output logic         log_drop,
  output logic         retire_error
);

  localparam logic [3:0] TYPE_LOG = 4'd2;
  localparam logic [3:0] TYPE_ACK = 4'd3;
  localparam logic [3:0] TYPE_RETIRE = 4'd4;
  localparam logic [3:0] TYPE_LINK_RESET = 4'd5;
  localparam logic [3:0] TYPE_HELD = 4'd6;

  // Port registers
  logic         port_sampled;
  logic         port_valid;
  logic [127:0] port_msg;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_sampled <= 1'b0;
    end else begin
      port_sampled <= link_rx_valid;
    end
  end

  // Nothing can arrive before the credits are granted; a message that does is dropped.
  assign port_valid = port_sampled && core_ready;

  always_ff @(posedge clk) begin
    port_msg <= link_rx_msg;
  end

  // Message queue. Every message is written, and when the queue is empty it
  // can also be taken straight from the port register in the same cycle; both
  // pointers then move together, so an ACK leaves one edge after the port.
  // The write does not wait for the dispatch, so the wide write enables stay
  // off the dispatch path. Each entry keeps its type decoded, read through a
  // pointer and an empty flag of its own, so the dispatch never waits for the
  // wide read or its select buffers.
  logic [7:0][127:0] queue;
  logic [7:0][4:0]   queue_type;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [2:0]        type_ptr;
  logic [3:0]        queue_count;
  logic              queue_empty;
  logic              type_empty;
  logic              queue_full;
  logic              queue_write;
  logic [4:0]        port_type;
  logic [4:0]        head_type;

  logic              head_valid;
  logic [127:0]      head_msg;
  logic              head_log;
  logic              head_ack;
  logic              head_retire;
  logic              head_link_reset;
  logic              head_held;
  logic              pop;

  // type flags: LOG, ACK, RETIRE, LINK_RESET, HELD
  assign port_type[0] = port_msg[127:124] == TYPE_LOG;
  assign port_type[1] = port_msg[127:124] == TYPE_ACK;
  assign port_type[2] = port_msg[127:124] == TYPE_RETIRE;
  assign port_type[3] = port_msg[127:124] == TYPE_LINK_RESET;
  assign port_type[4] = port_msg[127:124] == TYPE_HELD;

  assign head_valid = !type_empty || port_valid;
  assign head_msg = queue_empty ? port_msg : queue[read_ptr];
  assign head_type = type_empty ? port_type : queue_type[type_ptr];
  assign head_log = head_type[0];
  assign head_ack = head_type[1];
  assign head_retire = head_type[2];
  assign head_link_reset = head_type[3];
  assign head_held = head_type[4];

  assign queue_write = port_valid && !queue_full;

  // The empty and full flags are registered to keep them off the dispatch path.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      type_ptr <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
      type_empty <= 1'b1;
      queue_full <= 1'b0;
    end else begin
      if (queue_write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
        type_ptr <= type_ptr + 3'd1;
      end
      if (queue_write && !pop) begin
        queue_count <= queue_count + 4'd1;
        queue_empty <= 1'b0;
        type_empty <= 1'b0;
        queue_full <= queue_count == 4'd7;
      end else if (pop && !queue_write) begin
        queue_count <= queue_count - 4'd1;
        queue_empty <= queue_count == 4'd1;
        type_empty <= queue_count == 4'd1;
        queue_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_ptr] <= port_msg;
      queue_type[write_ptr] <= port_type;
    end
  end

  // Scoreboard ready, registered to keep the scoreboard's clear state off the
  // dispatch path
  logic sb_ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_ready_seen <= 1'b0;
    end else begin
      sb_ready_seen <= sb_ready;
    end
  end

  // Log occupancy as the log will hold it once our last update has landed.
  // The log applies an append or free one edge after we decide it, so we
  // count here rather than wait for its pointers. A RETIRE is checked in the
  // cycle after it is taken and applied in the one after that, and LOG,
  // RETIRE and LINK_RESET wait for both because they depend on the occupancy.
  logic [10:0] occupancy;
  logic [10:0] occupancy_plus_one;
  logic        log_full;
  logic        retire_check;
  logic        retire_apply;
  logic        retire_busy;
  logic [10:0] retire_count;
  logic        retire_ok;
  logic [10:0] retire_left;
  logic [11:0] retire_short;
  logic [10:0] log_head;
  logic [10:0] retire_head;

  assign log_full = occupancy[10];
  assign occupancy_plus_one = occupancy + 11'd1;
  assign retire_busy = retire_check || retire_apply;
  assign retire_short = {1'b0, occupancy} - {1'b0, retire_count};

  // LOG handshake with the peer scoreboard
  typedef enum logic [1:0] {
    LOG_IDLE,
    LOG_REQUEST,
    LOG_WAIT
  } log_state_t;

  log_state_t log_state;
  logic [1:0] clear_holdoff;
  logic       log_ready;
  logic       log_start;
  logic       log_done;
  logic       log_append;
  logic       log_full_drop;

  logic       log_link_drop;

  assign log_ready = (log_state == LOG_IDLE) && head_valid && head_log && core_ready && !retire_busy && link_up;
  assign log_start = log_ready && sb_ready_seen && (clear_holdoff == 2'd0) && !log_full;
  assign log_full_drop = log_ready && log_full;
  assign log_link_drop = head_log && !link_up;
  assign log_done = (log_state == LOG_WAIT) && sb_rsp_valid;
  assign log_append = log_done && sb_rsp_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_state <= LOG_IDLE;
      sb_req_valid <= 1'b0;
    end else begin
      case (log_state)
        LOG_IDLE: begin
          if (log_start) begin
            log_state <= LOG_REQUEST;
            sb_req_valid <= 1'b1;
          end
        end
        LOG_REQUEST: begin
          if (sb_req_ready) begin
            log_state <= LOG_WAIT;
            sb_req_valid <= 1'b0;
          end
        end
        default: begin
          if (sb_rsp_valid) begin
            log_state <= LOG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (log_state == LOG_IDLE) begin
      sb_req_volume <= head_msg[85:77];
      sb_req_seq <= head_msg[109:86];
    end
  end

  assign sb_req_check = 1'b1;

  // LINK_RESET. Transmit stamps a header with the epoch three cycles before
  // ack retire sees it sent, and ack retire ends the entries it sees sent one
  // cycle after peer_reset. The epoch therefore steps two cycles ahead of
  // peer_reset, so that exactly the headers that carry the old epoch are
  // ended. Nothing else is taken in those two cycles, which keeps every later
  // ACK and HELD behind peer_reset. Nothing is taken in the cycle after a HELD
  // either, because link_up rises one edge after held_valid and the next LOG
  // or RETIRE depends on it.
  logic reset_step;
  logic dispatch_wait;
  logic link_reset_go;

  assign dispatch_wait = link_reset_taken || reset_step || held_valid;
  assign link_reset_go = (log_state == LOG_IDLE) && !retire_busy;

  // Dispatch. Whether each type could go now is formed without the head, so
  // the head's type only picks one flag at the end.
  logic [4:0] type_go;

  assign type_go[0] = !link_up || log_done || ((log_state == LOG_IDLE) && !retire_busy && log_full);
  assign type_go[1] = 1'b1;
  assign type_go[2] = !retire_busy;
  assign type_go[3] = link_reset_go;
  assign type_go[4] = 1'b1;

  assign pop = head_valid && core_ready && !dispatch_wait && ((|(head_type & type_go)) || (head_type == 5'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      held_valid <= 1'b0;
      link_reset_taken <= 1'b0;
      reset_step <= 1'b0;
      peer_reset <= 1'b0;
      sb_clear <= 1'b0;
      log_append_valid <= 1'b0;
      log_drop <= 1'b0;
    end else begin
      ack_valid <= pop && head_ack;
      held_valid <= pop && head_held;
      link_reset_taken <= pop && head_link_reset;
      reset_step <= link_reset_taken;
      peer_reset <= reset_step;
      sb_clear <= pop && head_link_reset;
      log_append_valid <= log_append;
      log_drop <= (pop && (log_link_drop || log_full_drop)) || (log_done && !sb_rsp_ok);
    end
  end

  // Message fields are registered whenever a message waits; the valid pulses
  // above say which of them counts.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      ack_entry <= head_msg[123:118];
      ack_epoch <= head_msg[117:110];
      ack_seq <= head_msg[109:86];
      ack_volume <= head_msg[85:77];
      held_count <= head_msg[10:0];
      held_tag <= head_msg[117:110];
      log_append_data <= head_msg;
    end
  end

  // RETIRE, checked in one cycle and applied in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_check <= 1'b0;
      retire_apply <= 1'b0;
      retire_ok <= 1'b0;
      log_free_valid <= 1'b0;
      retire_error <= 1'b0;
    end else begin
      retire_check <= pop && head_retire && link_up;
      retire_apply <= retire_check;
      if (retire_check) begin
        retire_ok <= (retire_count != 11'd0) && !retire_short[11];
      end
      log_free_valid <= retire_apply && retire_ok;
      retire_error <= (retire_apply && !retire_ok) || (pop && head_retire && !link_up);
    end
  end

  // The log's head pointer is kept here too, so that the log takes the new
  // head from a register rather than adding the count itself.
  always_ff @(posedge clk) begin
    if (!retire_busy) begin
      retire_count <= head_msg[10:0];
    end
    if (retire_check) begin
      retire_left <= retire_short[10:0];
      retire_head <= log_head + retire_count;
    end
    if (retire_apply) begin
      log_free_count <= retire_count;
      log_free_head <= retire_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_head <= '0;
    end else if (retire_apply && retire_ok) begin
      log_head <= retire_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else if (log_append) begin
      occupancy <= occupancy_plus_one;
    end else if (retire_apply && retire_ok) begin
      occupancy <= retire_left;
    end
  end

  // The peer scoreboard drops ready two edges after the LINK_RESET is taken
  // and its registered copy here one edge later, so LOG processing is held
  // off until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_holdoff <= '0;
    end else if (pop && head_link_reset) begin
      clear_holdoff <= 2'd3;
    end else if (clear_holdoff != 2'd0) begin
      clear_holdoff <= clear_holdoff - 2'd1;
    end
  end

  // HELD reply request. A LINK_RESET taken while a reply waits replaces it.
  // If transmit took the old reply in that same cycle, its reply_taken comes
  // one cycle later and must not end the new one.
  logic reply_renewed;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_renewed <= 1'b0;
    end else begin
      reply_renewed <= pop && head_link_reset;
      if (pop && head_link_reset) begin
        reply_valid <= 1'b1;
      end else if (reply_taken && !reply_renewed) begin
        reply_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_link_reset) begin
      reply_count <= occupancy;
      reply_tag <= head_msg[117:110];
    end
  end

  // A LINK_RESET with a new tag while we still wait for our own HELD means
  // the peer may have lost ours, so transmit sends it again.
  logic       last_tag_valid;
  logic [7:0] last_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_tag_valid <= 1'b0;
      resend_link_reset <= 1'b0;
    end else begin
      resend_link_reset <= pop && head_link_reset && !link_up
                           && (!last_tag_valid || (last_tag != head_msg[117:110]));
      if (pop && head_link_reset) begin
        last_tag_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_link_reset) begin
      last_tag <= head_msg[117:110];
    end
  end

  // Credits, eight when the core becomes ready and one per message taken,
  // counted from a registered copy of the pop
  logic       ready_prev;
  logic       taken;
  logic [4:0] credits_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_prev <= 1'b0;
      taken <= 1'b0;
      credits_owed <= '0;
      link_rx_credit <= 1'b0;
    end else begin
      ready_prev <= core_ready;
      taken <= pop;
      credits_owed <= credits_owed + (core_ready && !ready_prev ? 5'd8 : 5'd0) + {4'd0, taken}
                      - {4'd0, credits_owed != 5'd0};
      link_rx_credit <= credits_owed != 5'd0;
    end
  end

  // Checks
  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    port_valid |-> !queue_full);

  a_one_log_source: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(log_append && retire_apply && retire_ok));

endmodule
