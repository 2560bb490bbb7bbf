// Open-write table.
// A good write leaves the waiting queue with its volume's next sequence and a ring slot, and three cycles
// later lands in a free entry with the vector of open older entries whose block range it overlaps and the
// youngest of them. The range compare takes the two cycles before the insert: thirds of each 48-bit compare
// are registered per entry in the first, from four copies of the new write (one per quarter of the table),
// and combined in the second. The write that lands during the first cycle is compared from its pipeline
// registers instead of its entry, into a register of its own that replaces the entry's in the second cycle.
// Ack retire names a release one cycle before the entry frees. The free then comes from registers (one copy
// per quarter) and clears the entry's column in every match vector and any youngest field naming it, and
// the overlap vector of an insert in the free cycle already leaves the entry out.
module mce_owt #(
  parameter int OWT_ENTRIES = 64
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // waiting queue head
  input  logic                              wq_valid,
  input  logic [127:0]                      wq_desc,
  input  logic [2:0]                        wq_slot,
  output logic                              wq_pop,

  // local sequence scoreboard
  output logic                              seq_req_valid,
  input  logic                              seq_req_ready,
  output logic [8:0]                        seq_req_volume,
  output logic                              seq_req_check,
  output logic [23:0]                       seq_req_seq,
  input  logic                              seq_rsp_valid,
  input  logic [23:0]                       seq_rsp_seq,

  // descriptor ring
  input  logic [7:0]                        ring_avail,
  input  logic [7:0][5:0]                   ring_lowest,
  output logic                              ring_alloc_valid,
  output logic [2:0]                        ring_alloc_queue,
  output logic                              ring_wr_valid,
  output logic [2:0]                        ring_wr_queue,
  output logic [5:0]                        ring_wr_slot,
  output logic [127:0]                      ring_wr_desc,

  // inserted write to transmit
  output logic                              ins_valid,
  output logic [5:0]                        ins_entry,
  output logic [23:0]                       ins_seq,
  output logic [2:0]                        ins_slot,
  output logic [127:0]                      ins_desc,
  input  logic                              sent_valid,
  input  logic [5:0]                        sent_entry,

  // requests from ack retire
  input  logic                              ack_mark_valid,
  input  logic [5:0]                        ack_mark_entry,
  input  logic                              abort_start,
  input  logic                              free_valid,
  input  logic [5:0]                        free_entry,

  // entry state for ack retire
  output logic [OWT_ENTRIES-1:0]            entry_valid,
  output logic [OWT_ENTRIES-1:0]            entry_sent,
  output logic [OWT_ENTRIES-1:0]            entry_acked,
  output logic [OWT_ENTRIES-1:0]            entry_clear,
  output logic [OWT_ENTRIES-1:0][23:0]      entry_seq,
  output logic [OWT_ENTRIES-1:0][8:0]       entry_volume,
  output logic [OWT_ENTRIES-1:0][2:0]       entry_queue,
  output logic [OWT_ENTRIES-1:0][5:0]       entry_ring_slot,

  // status
  input  logic [5:0]                        owt_select,
  output logic [31:0]                       owt_info,
  output logic [6:0]                        open_count,
  output logic                              table_full
);

  localparam int N = OWT_ENTRIES;
  localparam int QUARTER = (N + 3) / 4;
  localparam int IW = $clog2(N);

  // issue
  logic        issue;
  logic        issue_q;
  logic [2:0]  head_queue;
  logic [7:0]  inflight;
  logic        room;

  // stage 1: popped write, one copy of its range per quarter
  logic         p1_valid;
  logic [127:0] p1_desc;
  logic [2:0]   p1_slot;
  logic [5:0]   p1_ring_slot;
  logic [47:0]  wq_lba_last;
  logic [3:0][8:0]  p1_volume;
  logic [3:0][47:0] p1_first;
  logic [3:0][47:0] p1_last;
  logic [N-1:0][10:0] part_q;
  logic [10:0]  landing_part;
  logic [10:0]  landing_part_q;
  logic [N-1:0] landed_q;

  // stage 2: new write
  logic         nw_valid;
  logic [127:0] nw_desc;
  logic [2:0]   nw_slot;
  logic [5:0]   nw_ring_slot;
  logic [8:0]   nw_volume;
  logic [47:0]  nw_first;
  logic [47:0]  nw_last;

  // stage 3: overlap vector, insert
  logic         cm_valid;
  logic [N-1:0] overlap;
  logic [N-1:0] overlap_q;
  logic [127:0] cm_desc;
  logic [2:0]   cm_slot;
  logic [5:0]   cm_ring_slot;
  logic [5:0]   free_index;
  logic [5:0]   free_index_q;
  logic [N-1:0] insert_onehot;
  logic [N-1:0] release_onehot;
  logic                 free_now;
  logic [5:0]           free_now_entry;
  logic [3:0][N-1:0]    free_copy_q;
  logic [3:0][5:0]      free_entry_q;
  logic [3:0]           free_valid_q;
  logic [N-1:0] new_match;
  logic [N-1:0] new_youngest;
  logic [5:0]   new_youngest_index;
  logic         commit;

  // entries
  logic [N-1:0]         valid_q;
  logic [N-1:0]         sent_q;
  logic [N-1:0]         acked_q;
  logic [N-1:0][N-1:0]  match_q;
  logic [N-1:0][N-1:0]  older_q;
  logic [N-1:0][5:0]    youngest_q;
  logic [N-1:0]         youngest_valid_q;
  logic [N-1:0][8:0]    volume_q;
  logic [N-1:0][47:0]   first_q;
  logic [N-1:0][47:0]   last_q;
  logic [N-1:0][23:0]   seq_q;
  logic [N-1:0][2:0]    queue_q;
  logic [N-1:0][5:0]    ring_slot_q;
  logic [N-1:0]         entry_gclk;
  logic [N-1:0]         sent_onehot;
  logic [N-1:0]         ack_onehot;
  logic [6:0]           open_count_q;

  // issue from the queue head
  assign head_queue = wq_desc[18:16];
  assign inflight = {7'd0, p1_valid} + {7'd0, nw_valid} + {7'd0, cm_valid};
  assign room = ({1'b0, open_count_q} + inflight) < 8'(N);
  assign issue = wq_valid & seq_req_ready & ~issue_q & room & ring_avail[head_queue] & ~rst;

  assign wq_pop = issue;
  // The request leaves the core reset out: the scoreboard's own reset clears every
  // flop that a request in reset could start, and the pins would otherwise reach
  // its request registers, which they do not reset.
  assign seq_req_valid = wq_valid & ~issue_q & room & ring_avail[head_queue];
  assign seq_req_volume = wq_desc[30:22];
  assign seq_req_check = 1'b0;
  assign seq_req_seq = 24'd0;
  assign ring_alloc_valid = issue;
  assign ring_alloc_queue = head_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      p1_valid <= 1'b0;
      nw_valid <= 1'b0;
      cm_valid <= 1'b0;
    end else begin
      issue_q <= issue;
      p1_valid <= issue;
      nw_valid <= p1_valid;
      cm_valid <= nw_valid;
    end
  end

  // stage 1
  // Stage 1 registers load every cycle, since they are read only in the cycle after an issue.
  assign wq_lba_last = wq_desc[79:32] + {45'd0, wq_desc[21:19]};

  always_ff @(posedge clk) begin
    p1_desc <= wq_desc;
    p1_slot <= wq_slot;
    p1_ring_slot <= ring_lowest[head_queue];
  end

  for (genvar q = 0; q < 4; q++) begin : g_copy
    always_ff @(posedge clk) begin
      p1_volume[q] <= wq_desc[30:22];
      p1_first[q] <= wq_desc[79:32];
      p1_last[q] <= wq_lba_last;
    end
  end

  // stage 2
  assign nw_volume = nw_desc[30:22];
  assign nw_first = nw_desc[79:32];

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      nw_desc <= p1_desc;
      nw_slot <= p1_slot;
      nw_ring_slot <= p1_ring_slot;
      nw_last <= p1_last[0];
    end
  end

  // range compare, first cycle: thirds
  // part bits: 10 volume equal, 9 to 5 first <= other last (upper and middle third less, equal, lower third
  // less or equal), 4 to 0 the same for other first <= last
  function automatic logic [10:0] compare_thirds(input logic [8:0] volume, input logic [47:0] first,
                                                 input logic [47:0] last, input logic [8:0] other_volume,
                                                 input logic [47:0] other_first, input logic [47:0] other_last);
    logic [10:0] part;
    part[10] = volume == other_volume;
    part[9] = first[47:32] < other_last[47:32];
    part[8] = first[47:32] == other_last[47:32];
    part[7] = first[31:16] < other_last[31:16];
    part[6] = first[31:16] == other_last[31:16];
    part[5] = first[15:0] <= other_last[15:0];
    part[4] = other_first[47:32] < last[47:32];
    part[3] = other_first[47:32] == last[47:32];
    part[2] = other_first[31:16] < last[31:16];
    part[1] = other_first[31:16] == last[31:16];
    part[0] = other_first[15:0] <= last[15:0];
    return part;
  endfunction

  // The write that lands in this cycle is not in its entry yet, so it is compared with the stage 2
  // registers, which still hold it.
  assign landing_part = compare_thirds(p1_volume[0], p1_first[0], p1_last[0], nw_volume, nw_first, nw_last);

  always_ff @(posedge clk) begin
    landing_part_q <= landing_part;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed_q <= '0;
    end else begin
      landed_q <= insert_onehot;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_compare
    localparam int Q = i / QUARTER;
    logic [10:0] part;

    always_ff @(posedge clk) begin
      part_q[i] <= compare_thirds(p1_volume[Q], p1_first[Q], p1_last[Q], volume_q[i], first_q[i], last_q[i]);
    end

    // second cycle: combine the thirds
    assign part = landed_q[i] ? landing_part_q : part_q[i];
    assign overlap[i] = part[10] & (part[9] | (part[8] & (part[7] | (part[6] & part[5])))) &
                        (part[4] | (part[3] & (part[2] | (part[1] & part[0]))));
  end

  // The entry released now frees in the next cycle, which is when an insert reads this vector.
  always_ff @(posedge clk) begin
    overlap_q <= overlap & ~release_onehot;
    if (nw_valid) begin
      cm_desc <= nw_desc;
      cm_slot <= nw_slot;
      cm_ring_slot <= nw_ring_slot;
    end
  end

  // free entry, lowest index first
  always_comb begin
    free_index = 6'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_index = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= free_index;
  end

  // insert
  assign commit = cm_valid;

  for (genvar i = 0; i < N; i++) begin : g_onehot
    assign insert_onehot[i] = commit & (free_index_q == 6'(i));
    assign release_onehot[i] = free_valid & (free_entry == 6'(i));
    assign sent_onehot[i] = sent_valid & (sent_entry == 6'(i));
    assign ack_onehot[i] = ack_mark_valid & (ack_mark_entry == 6'(i));
  end

  // free, a cycle after the release
  for (genvar q = 0; q < 4; q++) begin : g_free
    always_ff @(posedge clk) begin
      if (rst) begin
        free_copy_q[q] <= '0;
        free_valid_q[q] <= 1'b0;
      end else begin
        free_copy_q[q] <= release_onehot;
        free_valid_q[q] <= free_valid;
      end
    end

    always_ff @(posedge clk) begin
      free_entry_q[q] <= free_entry;
    end
  end

  assign free_now = free_valid_q[0];
  assign free_now_entry = free_entry_q[0];

  // An entry freed in this cycle is already out of overlap_q.
  assign new_match = overlap_q & valid_q;

  // youngest: a match that no other match is younger than
  for (genvar y = 0; y < N; y++) begin : g_youngest
    logic [N-1:0] younger;
    for (genvar k = 0; k < N; k++) begin : g_column
      assign younger[k] = older_q[k][y];
    end
    assign new_youngest[y] = new_match[y] & ~|(new_match & younger);
  end

  always_comb begin
    new_youngest_index = 6'd0;
    for (int y = 0; y < N; y++) begin
      new_youngest_index = new_youngest_index | ({6{new_youngest[y]}} & 6'(y));
    end
  end

  // entry state
  for (genvar i = 0; i < N; i++) begin : g_entry
    localparam int Q = i / QUARTER;
    logic [N-1:0] match_next;
    logic         clear_q;
    logic [N-1:0] column_free;

    assign column_free = free_copy_q[Q];

    always_comb begin
      if (rst) begin
        match_next = '0;
      end else if (insert_onehot[i]) begin
        match_next = new_match;
      end else if (column_free[i]) begin
        match_next = '0;
      end else begin
        match_next = match_q[i] & ~column_free;
      end
    end

    always_ff @(posedge clk) begin
      match_q[i] <= match_next;
      clear_q <= ~|match_next;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        acked_q[i] <= 1'b0;
        older_q[i] <= '0;
        youngest_valid_q[i] <= 1'b0;
      end else if (insert_onehot[i]) begin
        valid_q[i] <= 1'b1;
        sent_q[i] <= 1'b0;
        acked_q[i] <= 1'b0;
        older_q[i] <= valid_q & ~column_free;
        youngest_valid_q[i] <= |new_match;
      end else if (column_free[i]) begin
        valid_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        acked_q[i] <= 1'b0;
        older_q[i] <= '0;
        youngest_valid_q[i] <= 1'b0;
      end else begin
        sent_q[i] <= (sent_q[i] | sent_onehot[i]) & ~abort_start;
        acked_q[i] <= acked_q[i] | ack_onehot[i];
        older_q[i] <= older_q[i] & ~column_free;
        if (free_valid_q[Q] && youngest_q[i] == free_entry_q[Q]) begin
          youngest_valid_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert_onehot[i]) begin
        youngest_q[i] <= new_youngest_index;
      end
    end

    // Static fields change only at insert, so each entry has its own clock gate.
    mce_clk_gate u_gate (
      .clk         (clk),
      .enable      (insert_onehot[i]),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    logic [8:0]  volume_r;
    logic [47:0] first_r;
    logic [47:0] last_r;
    logic [23:0] seq_r;
    logic [2:0]  queue_r;
    logic [5:0]  ring_slot_r;

    always_ff @(posedge entry_gclk[i]) begin
      volume_r <= nw_volume;
      first_r <= nw_first;
      last_r <= nw_last;
      seq_r <= seq_rsp_seq;
      queue_r <= cm_desc[18:16];
      ring_slot_r <= cm_ring_slot;
    end

    assign volume_q[i] = volume_r;
    assign first_q[i] = first_r;
    assign last_q[i] = last_r;
    assign seq_q[i] = seq_r;
    assign queue_q[i] = queue_r;
    assign ring_slot_q[i] = ring_slot_r;

    assign entry_clear[i] = clear_q;
  end

  assign entry_valid = valid_q;
  assign entry_sent = sent_q;
  assign entry_acked = acked_q;
  assign entry_seq = seq_q;
  assign entry_volume = volume_q;
  assign entry_queue = queue_q;
  assign entry_ring_slot = ring_slot_q;

  // open count
  always_ff @(posedge clk) begin
    if (rst) begin
      open_count_q <= 7'd0;
      table_full <= 1'b0;
    end else begin
      open_count_q <= open_count_q + {6'd0, commit} - {6'd0, free_now};
      table_full <= (open_count_q + {6'd0, commit} - {6'd0, free_now}) == 7'(N);
    end
  end

  assign open_count = open_count_q;

  // to transmit and the descriptor ring
  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= 1'b0;
      ring_wr_valid <= 1'b0;
    end else begin
      ins_valid <= commit;
      ring_wr_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      ins_entry <= free_index_q;
      ins_seq <= seq_rsp_seq;
      ins_slot <= cm_slot;
      ins_desc <= cm_desc;
      ring_wr_queue <= cm_desc[18:16];
      ring_wr_slot <= cm_ring_slot;
      ring_wr_desc <= cm_desc;
    end
  end

  // entry read-out for the register file
  logic [IW-1:0] selected;

  assign selected = owt_select[IW-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      owt_info <= 32'd0;
    end else if ({1'b0, owt_select} < 7'(N)) begin
      owt_info <= {7'd0, volume_q[selected], 6'd0, youngest_q[selected], youngest_valid_q[selected],
                   acked_q[selected], sent_q[selected], valid_q[selected]};
    end else begin
      owt_info <= 32'd0;
    end
  end

  // checks
  for (genvar i = 0; i < N; i++) begin : g_check
    logic [IW-1:0] named;
    assign named = youngest_q[i][IW-1:0];
    a_youngest_names_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (valid_q[i] && youngest_valid_q[i]) |->
        (valid_q[named] && volume_q[named] == volume_q[i] &&
         first_q[named] <= last_q[i] && first_q[i] <= last_q[named]));
    a_match_names_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (match_q[i] & ~valid_q) == '0);
  end

  a_response_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cm_valid == seq_rsp_valid);
  a_free_entry_exists: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cm_valid |-> !valid_q[free_index_q[IW-1:0]]);
  a_insert_not_freed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (commit && free_now) |-> free_now_entry != free_index_q);
  a_release_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid |-> valid_q[free_entry[IW-1:0]]);
  a_free_left_out: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (commit && free_now) |-> !new_match[free_now_entry[IW-1:0]]);
  a_abort_clears_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    abort_start |=> sent_q == '0);

endmodule
