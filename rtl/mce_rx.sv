// Link receive. Messages from link_rx wait in an 8-deep queue and are handled
// in order, one a cycle. ACK goes straight to ack retire, LOG is checked by the
// peer scoreboard and appended to the mirror log, RETIRE frees the oldest log
// records, LINK_RESET asks transmit for a HELD reply and clears the peer
// scoreboard, and HELD goes to transmit. Each message taken returns one credit,
// and eight are granted once the core is ready.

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
  output logic         peer_reset,

  // transmit
  output logic         held_valid,
  output logic [10:0]  held_count,
  output logic         reply_valid,
  output logic [10:0]  reply_count,
  input  logic         reply_taken,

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
  // pointers then move together. The write does not wait for the dispatch, so
  // the wide write enables stay off the dispatch path.
  logic [7:0][127:0] queue;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        queue_count;
  logic [3:0]        queue_count_next;
  logic              queue_empty;
  logic              queue_full;
  logic              head_valid;
  logic [127:0]      head_msg;
  logic [3:0]        head_type;
  logic              pop;
  logic              queue_write;

  assign head_valid = !queue_empty || port_valid;
  assign head_msg = queue_empty ? port_msg : queue[read_ptr];
  assign head_type = head_msg[127:124];
  assign queue_write = port_valid && !queue_full;
  assign queue_count_next = queue_count + {3'd0, queue_write} - {3'd0, pop};

  // The empty and full flags are registered to keep them off the dispatch path.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
      queue_full <= 1'b0;
    end else begin
      if (queue_write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      queue_count <= queue_count_next;
      if (queue_write != pop) begin
        queue_empty <= !queue_write && (queue_count == 4'd1);
        queue_full <= queue_write && (queue_count == 4'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_ptr] <= port_msg;
    end
  end

  // Log occupancy as the log will hold it once our last update has landed.
  // The log applies an append or free one edge after we decide it, so we
  // count here rather than wait for its pointers. A RETIRE is checked in the
  // cycle after it is taken, and LOG, RETIRE and LINK_RESET wait for that
  // cycle because they depend on the occupancy.
  logic [10:0] occupancy;
  logic        log_full;
  logic        retire_pending;
  logic [10:0] retire_count;
  logic        retire_ok;

  assign log_full = occupancy[10];

  // LOG handshake with the peer scoreboard
  typedef enum logic [1:0] {
    LOG_IDLE,
    LOG_REQUEST,
    LOG_WAIT
  } log_state_t;

  log_state_t log_state;
  logic [1:0] clear_holdoff;
  logic       log_start;
  logic       log_done;
  logic       log_full_drop;

  assign log_start = (log_state == LOG_IDLE) && head_valid && (head_type == TYPE_LOG) && core_ready && !retire_pending
                     && sb_ready && (clear_holdoff == 2'd0) && !log_full;
  assign log_full_drop = (log_state == LOG_IDLE) && head_valid && (head_type == TYPE_LOG) && core_ready && !retire_pending
                         && log_full;
  assign log_done = (log_state == LOG_WAIT) && sb_rsp_valid;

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

  // Dispatch
  logic link_reset_go;

  assign link_reset_go = !reply_valid && (log_state == LOG_IDLE) && !retire_pending;

  always_comb begin
    pop = 1'b0;
    if (head_valid && core_ready) begin
      case (head_type)
        TYPE_LOG: pop = log_done || log_full_drop;
        TYPE_LINK_RESET: pop = link_reset_go;
        TYPE_RETIRE: pop = !retire_pending;
        default: pop = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      held_valid <= 1'b0;
      peer_reset <= 1'b0;
      sb_clear <= 1'b0;
      log_append_valid <= 1'b0;
      log_free_valid <= 1'b0;
      log_drop <= 1'b0;
      retire_error <= 1'b0;
    end else begin
      ack_valid <= pop && (head_type == TYPE_ACK);
      held_valid <= pop && (head_type == TYPE_HELD);
      peer_reset <= pop && (head_type == TYPE_LINK_RESET);
      sb_clear <= pop && (head_type == TYPE_LINK_RESET);
      log_append_valid <= log_done && sb_rsp_ok;
      log_free_valid <= retire_pending && retire_ok;
      log_drop <= log_full_drop || (log_done && !sb_rsp_ok);
      retire_error <= retire_pending && !retire_ok;
    end
  end

  // Message fields are registered whenever a message waits; the valid pulses
  // above say which of them counts.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      ack_entry <= head_msg[123:118];
      ack_epoch <= head_msg[117:110];
      ack_seq <= head_msg[109:86];
      held_count <= head_msg[10:0];
      log_append_data <= head_msg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else if (log_done && sb_rsp_ok) begin
      occupancy <= occupancy + 11'd1;
    end else if (retire_pending && retire_ok) begin
      occupancy <= occupancy - retire_count;
    end
  end

  assign retire_ok = (retire_count != 11'd0) && (retire_count <= occupancy);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= pop && (head_type == TYPE_RETIRE);
    end
  end

  always_ff @(posedge clk) begin
    if (!retire_pending) begin
      retire_count <= head_msg[10:0];
    end
    if (retire_pending) begin
      log_free_count <= retire_count;
    end
  end

  // The peer scoreboard drops ready only two edges after the LINK_RESET is
  // taken, so LOG processing is held off for those cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_holdoff <= '0;
    end else if (pop && (head_type == TYPE_LINK_RESET)) begin
      clear_holdoff <= 2'd3;
    end else if (clear_holdoff != 2'd0) begin
      clear_holdoff <= clear_holdoff - 2'd1;
    end
  end

  // HELD reply request
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else if (pop && (head_type == TYPE_LINK_RESET)) begin
      reply_valid <= 1'b1;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
    end
  end

  // The count follows the occupancy until a reply is requested, so it holds
  // the occupancy at the LINK_RESET.
  always_ff @(posedge clk) begin
    if (!reply_valid) begin
      reply_count <= occupancy;
    end
  end

  // Credits, eight when the core becomes ready and one per message taken
  logic       ready_prev;
  logic [4:0] credits_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_prev <= 1'b0;
      credits_owed <= '0;
      link_rx_credit <= 1'b0;
    end else begin
      ready_prev <= core_ready;
      credits_owed <= credits_owed + (core_ready && !ready_prev ? 5'd8 : 5'd0) + {4'd0, pop}
                      - {4'd0, credits_owed != 5'd0};
      link_rx_credit <= credits_owed != 5'd0;
    end
  end

endmodule
