// Ack retire and host ack port.
// An ACK's volume and sequence are looked up in the cycle it arrives and the entry state is checked in the
// next, where a matching entry with no open older overlap is released at once; we read its ring slot in that
// cycle on the guess that it will be. Entries released later (acked earlier, now unblocked) and the entries ended by
// a peer LINK_RESET are collected into registered vectors and searched a cycle later, one release per cycle.
// An ended entry joins the abort search only once no older overlapping entry is open, so overlapping
// writes leave oldest first in an abort as well.
// The table frees a released entry one cycle after we name it, so the entry is still open there for two
// cycles after the release and both cycles keep it out of the candidates.
// Error acks from the intake bypass the table and join at the host ack buffer when the table has nothing
// to release.
module mce_retire #(
  parameter int OWT_ENTRIES = 64
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [7:0]                        epoch,

  // acks from receive
  input  logic                              ack_valid,
  input  logic [5:0]                        ack_entry,
  input  logic [7:0]                        ack_epoch,
  input  logic [23:0]                       ack_seq,
  input  logic [8:0]                        ack_volume,
  input  logic                              peer_reset,

  // entry state
  input  logic [OWT_ENTRIES-1:0]            entry_valid,
  input  logic [OWT_ENTRIES-1:0]            entry_sent,
  input  logic [OWT_ENTRIES-1:0]            entry_acked,
  input  logic [OWT_ENTRIES-1:0]            entry_clear,
  input  logic [OWT_ENTRIES-1:0][23:0]      entry_seq,
  input  logic [OWT_ENTRIES-1:0][8:0]       entry_volume,
  input  logic [OWT_ENTRIES-1:0][2:0]       entry_queue,
  input  logic [OWT_ENTRIES-1:0][5:0]       entry_ring_slot,
  input  logic                              sent_valid,
  input  logic [5:0]                        sent_entry,

  // table updates
  output logic                              ack_mark_valid,
  output logic [5:0]                        ack_mark_entry,
  output logic                              abort_start,
  output logic                              free_valid,
  output logic [5:0]                        free_entry,

  // descriptor ring
  output logic                              ring_rd_valid,
  output logic [2:0]                        ring_rd_queue,
  output logic [5:0]                        ring_rd_slot,
  input  logic                              ring_rd_ready,
  input  logic [127:0]                      ring_rd_data,
  output logic                              ring_free_valid,
  output logic [2:0]                        ring_free_queue,
  output logic [5:0]                        ring_free_slot,

  // error acks from intake
  input  logic                              err_valid,
  output logic                              err_ready,
  input  logic [15:0]                       err_tag,
  input  logic [2:0]                        err_queue,
  input  logic [1:0]                        err_status,

  // host ack port
  output logic                              host_ack_valid,
  input  logic                              host_ack_ready,
  output logic [15:0]                       host_ack_tag,
  output logic [2:0]                        host_ack_queue,
  output logic [1:0]                        host_ack_status,

  // events
  output logic                              ack_drop,
  output logic                              write_aborted
);

  localparam int N = OWT_ENTRIES;
  localparam int IW = $clog2(N);
  localparam int DEPTH = 4;

  // lowest set bit as a one-hot
  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ack register
  logic        ack_q_valid;
  logic        ack_q_live;
  logic [5:0]  ack_q_entry;
  logic        ack_q_epoch_ok;
  logic [32:0] ack_q_difference;
  logic [IW-1:0] ack_in_index;
  logic [IW-1:0] ack_index;
  logic        ack_in_range;
  logic        ack_hit;
  logic        fast_ok;

  // candidates
  logic [N-1:0] abort_pending_q;
  logic [N-1:0] abort_pending_next;
  logic [N-1:0] release_onehot;
  logic [N-1:0] freeing_onehot;
  logic [N-1:0] ack_onehot;
  logic [N-1:0] chosen;
  logic [N-1:0] leaving;
  logic [N-1:0] sent_onehot;
  logic [N-1:0] slow_vec_q;
  logic [N-1:0] abort_vec_q;
  logic [N-1:0] slow_search;
  logic [N-1:0] abort_search;
  logic [N-1:0] slow_pick_q;
  logic [N-1:0] abort_pick_q;
  logic         slow_pick_valid_q;
  logic         abort_pick_valid_q;
  logic         peer_reset_q;

  // release choice
  logic         room;
  logic         err_take;
  logic         use_abort;
  logic         use_slow;
  logic         use_fast;
  logic         release_now;
  logic         pick_valid;
  logic [N-1:0] pick_onehot;
  logic [5:0]   pick_index;
  logic [2:0]   pick_queue;
  logic [5:0]   pick_ring_slot;
  logic [5:0]   candidate;

  // release pipeline
  logic         rel_q_valid;
  logic [5:0]   rel_q_entry;
  logic [2:0]   rel_q_queue;
  logic [5:0]   rel_q_ring_slot;
  logic         rel_q_abort;
  logic         freeing_q_valid;
  logic [5:0]   freeing_q_entry;
  logic         out_q_valid;
  logic         out_q_abort;

  // host ack buffer and port registers
  logic [DEPTH-1:0][20:0] buffer_q;
  logic [2:0]   buffer_count_q;
  logic [1:0]   buffer_head_q;
  logic [1:0]   buffer_tail_q;
  logic         new_valid;
  logic [20:0]  new_ack;
  logic         skid_ready;
  logic         to_port_valid;
  logic [20:0]  to_port;
  logic         from_buffer;
  logic         into_buffer;
  logic         port_load;
  logic         skid_q_valid;
  logic [20:0]  skid_q;
  logic [20:2]  port_q;
  logic [1:0]   port_status_q;
  logic [3:0]   obligations;

  // ack check, first cycle: look up the entry's sequence
  assign ack_in_index = ack_entry[IW-1:0];

  // An ACK checked in the abort cycle is dropped: the abort wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q_valid <= 1'b0;
      ack_q_live <= 1'b0;
    end else begin
      ack_q_valid <= ack_valid;
      ack_q_live <= ack_valid & ~peer_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_q_entry <= ack_entry;
      ack_q_difference <= {entry_volume[ack_in_index], entry_seq[ack_in_index]} ^ {ack_volume, ack_seq};
      ack_q_epoch_ok <= ack_epoch == epoch;
    end
  end

  // second cycle: entry state and the release decision
  assign ack_index = ack_q_entry[IW-1:0];
  assign ack_in_range = {1'b0, ack_q_entry} < 7'(N);
  assign ack_hit = ack_q_live & ack_in_range & entry_valid[ack_index] & entry_sent[ack_index] &
                   (ack_q_difference == 33'd0) & ack_q_epoch_ok;

  assign ack_mark_valid = ack_hit;
  assign ack_mark_entry = ack_q_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_drop <= 1'b0;
    end else begin
      ack_drop <= ack_q_valid & ~ack_hit;
    end
  end

  // link reset: every sent entry is ended, also the one whose header leaves in the abort cycle
  for (genvar i = 0; i < N; i++) begin : g_sent
    assign sent_onehot[i] = sent_valid & (sent_entry == 6'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_reset_q <= 1'b0;
    end else begin
      peer_reset_q <= peer_reset;
    end
  end

  assign abort_start = peer_reset_q;

  // entries leaving now and in the two cycles before
  for (genvar i = 0; i < N; i++) begin : g_onehot
    assign release_onehot[i] = rel_q_valid & (rel_q_entry == 6'(i));
    assign freeing_onehot[i] = freeing_q_valid & (freeing_q_entry == 6'(i));
    assign ack_onehot[i] = ack_q_entry == 6'(i);
  end

  always_comb begin
    if (abort_pick_valid_q) begin
      chosen = abort_pick_q;
    end else if (slow_pick_valid_q) begin
      chosen = slow_pick_q;
    end else begin
      chosen = ack_onehot;
    end
  end

  assign leaving = chosen & {N{release_now}};
  assign abort_pending_next = (peer_reset_q ? abort_pending_q | (entry_valid & (entry_sent | sent_onehot)) : abort_pending_q) &
                              ~leaving & ~release_onehot & ~freeing_onehot;

  // Candidate vectors are registered and searched in the next cycle. Neither search takes an entry that
  // is picked now, because that one may be leaving in this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending_q <= '0;
      slow_vec_q <= '0;
      abort_vec_q <= '0;
      slow_pick_q <= '0;
      abort_pick_q <= '0;
      slow_pick_valid_q <= 1'b0;
      abort_pick_valid_q <= 1'b0;
    end else begin
      abort_pending_q <= abort_pending_next;
      slow_vec_q <= entry_valid & entry_acked & entry_clear & ~abort_pending_next & ~leaving & ~release_onehot &
                    ~freeing_onehot;
      abort_vec_q <= abort_pending_next & entry_valid & entry_clear;
      slow_pick_q <= lowest_one(slow_search);
      abort_pick_q <= lowest_one(abort_search);
      slow_pick_valid_q <= |slow_search;
      abort_pick_valid_q <= |abort_search;
    end
  end

  // The slow search leaves out the entries that an abort in this cycle takes. Its list was registered before
  // the abort, and a pick made now would release an ended write with status 0 (pipeline model, case
  // abort_meets_slow_pick).
  assign slow_search = slow_vec_q & ~slow_pick_q & ~abort_pick_q & ~abort_pending_next;
  assign abort_search = abort_vec_q & ~abort_pick_q & ~slow_pick_q;

  // release choice: abort, then released by a column clear, then the fresh ack, and the error acks last
  assign obligations = {1'b0, buffer_count_q} + {3'd0, rel_q_valid} + {3'd0, out_q_valid};
  assign room = obligations < 4'(DEPTH);
  assign err_take = err_valid & ~out_q_valid & ~ring_rd_valid & room;
  assign err_ready = err_take;

  assign pick_valid = abort_pick_valid_q | slow_pick_valid_q;
  assign use_abort = abort_pick_valid_q & room & ring_rd_ready;
  assign use_slow = ~abort_pick_valid_q & slow_pick_valid_q & room & ring_rd_ready;
  assign fast_ok = ack_hit & ~entry_acked[ack_index] & entry_clear[ack_index] & ~abort_pending_q[ack_index];
  assign use_fast = ~pick_valid & fast_ok & room & ring_rd_ready;
  assign release_now = use_abort | use_slow | use_fast;

  // picked entry fields by one-hot select
  assign pick_onehot = abort_pick_valid_q ? abort_pick_q : slow_pick_q;

  always_comb begin
    pick_index = 6'd0;
    pick_queue = 3'd0;
    pick_ring_slot = 6'd0;
    for (int i = 0; i < N; i++) begin
      pick_index = pick_index | ({6{pick_onehot[i]}} & 6'(i));
      pick_queue = pick_queue | ({3{pick_onehot[i]}} & entry_queue[i]);
      pick_ring_slot = pick_ring_slot | ({6{pick_onehot[i]}} & entry_ring_slot[i]);
    end
  end

  assign candidate = pick_valid ? pick_index : ack_q_entry;

  // The ring is read for the candidate before the release is decided, to save a cycle on the ack path.
  assign ring_rd_valid = pick_valid | ack_q_valid;
  assign ring_rd_queue = pick_valid ? pick_queue : entry_queue[ack_index];
  assign ring_rd_slot = pick_valid ? pick_ring_slot : entry_ring_slot[ack_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_q_valid <= 1'b0;
      rel_q_abort <= 1'b0;
      freeing_q_valid <= 1'b0;
      out_q_valid <= 1'b0;
      out_q_abort <= 1'b0;
      write_aborted <= 1'b0;
    end else begin
      rel_q_valid <= release_now;
      if (release_now) begin
        rel_q_abort <= use_abort;
      end
      freeing_q_valid <= rel_q_valid;
      out_q_valid <= rel_q_valid;
      out_q_abort <= rel_q_abort;
      write_aborted <= rel_q_valid & rel_q_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      rel_q_entry <= candidate;
      rel_q_queue <= ring_rd_queue;
      rel_q_ring_slot <= ring_rd_slot;
    end
    freeing_q_entry <= rel_q_entry;
  end

  // release to the table, and the ring slot free
  assign free_valid = rel_q_valid;
  assign free_entry = rel_q_entry;
  assign ring_free_valid = rel_q_valid;
  assign ring_free_queue = rel_q_queue;
  assign ring_free_slot = rel_q_ring_slot;

  // host ack assembly
  always_comb begin
    if (out_q_valid) begin
      new_valid = 1'b1;
      new_ack = {ring_rd_data[15:0], ring_rd_data[18:16], out_q_abort ? 2'd3 : 2'd0};
    end else begin
      new_valid = err_take;
      new_ack = {err_tag, err_queue, err_status};
    end
  end

  // buffer with bypass into the port registers
  assign skid_ready = ~skid_q_valid;
  assign from_buffer = (buffer_count_q != 3'd0) & skid_ready;
  assign to_port_valid = (buffer_count_q != 3'd0) | new_valid;
  assign to_port = (buffer_count_q != 3'd0) ? buffer_q[buffer_head_q] : new_ack;
  assign into_buffer = new_valid & ((buffer_count_q != 3'd0) | ~skid_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count_q <= 3'd0;
      buffer_head_q <= 2'd0;
      buffer_tail_q <= 2'd0;
    end else begin
      buffer_count_q <= buffer_count_q + {2'd0, into_buffer} - {2'd0, from_buffer};
      if (from_buffer) begin
        buffer_head_q <= buffer_head_q + 2'd1;
      end
      if (into_buffer) begin
        buffer_tail_q <= buffer_tail_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (into_buffer) begin
      buffer_q[buffer_tail_q] <= new_ack;
    end
  end

  // Port registers with a skid register. host_ack_ready goes only to the valid flops and the port data
  // enable; the skid register loads whenever it is empty.
  assign port_load = ~host_ack_valid | host_ack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ack_valid <= 1'b0;
      skid_q_valid <= 1'b0;
    end else if (port_load) begin
      host_ack_valid <= skid_q_valid | (to_port_valid & skid_ready);
      skid_q_valid <= 1'b0;
    end else begin
      skid_q_valid <= skid_q_valid | (to_port_valid & skid_ready);
    end
  end

  // The status has a reset and loads 0 while no ack is offered, so that it is
  // never unknown at the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_status_q <= 2'b00;
    end else if (port_load) begin
      if (skid_q_valid) begin
        port_status_q <= skid_q[1:0];
      end else if (to_port_valid) begin
        port_status_q <= to_port[1:0];
      end else begin
        port_status_q <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_q <= skid_q_valid ? skid_q[20:2] : to_port[20:2];
    end
    if (skid_ready) begin
      skid_q <= to_port;
    end
  end

  assign host_ack_tag = port_q[20:5];
  assign host_ack_queue = port_q[4:2];
  assign host_ack_status = port_status_q;

  logic unused_ring_bits;

  assign unused_ring_bits = ^ring_rd_data[127:19];

  // checks
  a_buffer_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    buffer_count_q <= 3'(DEPTH));
  a_release_has_ring: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    release_now |-> ring_rd_valid && ring_rd_ready);
  a_table_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(err_take && release_now));
  a_abort_wins: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    abort_start |-> !ack_mark_valid);
  a_abort_takes_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (abort_start && sent_valid && entry_valid[sent_entry[IW-1:0]]) |=> abort_pending_q[$past(sent_entry[IW-1:0])]);

endmodule
