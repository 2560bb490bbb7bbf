// Host write intake.
// Beats go from the port registers into a staging slot, and each beat's CRC16 is formed from eight 64-bit
// partials in the next cycle and folded into the sector's running guard in the cycle after. Once the
// last beat's guard is compared, a good write joins the waiting queue in arrival order and a bad one waits
// for its error ack, which frees its slot. host_in_ready is registered, so we keep a free slot for a write
// that may start with the next beat.
module mce_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic         intake_enable,

  // host port
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [511:0] host_in_data,
  input  logic         host_in_first,
  input  logic         host_in_last,
  input  logic [127:0] host_in_desc,
  input  logic [63:0]  host_in_pi,

  // staging write
  output logic         stage_wr_valid,
  output logic [2:0]   stage_wr_slot,
  output logic [5:0]   stage_wr_beat,
  output logic [511:0] stage_wr_data,

  // staging slot return from transmit
  input  logic         slot_free_valid,
  input  logic [2:0]   slot_free_slot,

  // waiting queue head
  output logic         wq_valid,
  output logic [127:0] wq_desc,
  output logic [2:0]   wq_slot,
  input  logic         wq_pop,

  // error acks
  output logic         err_valid,
  input  logic         err_ready,
  output logic [15:0]  err_tag,
  output logic [2:0]   err_queue,
  output logic [1:0]   err_status,

  // events
  output logic         guard_error,
  output logic         reftag_error
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // CRC of a 512-bit beat (initial value 0) with a single bit set at the given data bit index
  function automatic logic [15:0] beat_crc_of_bit(input int index);
    logic [15:0] crc;
    int stream;
    stream = (index / 8) * 8 + (7 - (index % 8));
    crc = POLY;
    for (int k = stream + 1; k < 512; k++) begin
      crc = {crc[14:0], 1'b0} ^ (crc[15] ? POLY : 16'h0);
    end
    return crc;
  endfunction

  // per output bit, the beat bits that feed it
  function automatic logic [15:0][511:0] beat_masks();
    logic [15:0][511:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 512; i++) begin
      column = beat_crc_of_bit(i);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  // per output bit, the running CRC bits that feed it after 512 more bits
  function automatic logic [15:0][15:0] shift_masks();
    logic [15:0][15:0] masks;
    logic [15:0] crc;
    for (int i = 0; i < 16; i++) begin
      crc = 16'h0;
      crc[i] = 1'b1;
      for (int k = 0; k < 512; k++) begin
        crc = {crc[14:0], 1'b0} ^ (crc[15] ? POLY : 16'h0);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][511:0] BEAT_MASK = beat_masks();
  localparam logic [15:0][15:0] SHIFT_MASK = shift_masks();

  // port registers
  logic         in_valid_q;
  logic         ready_prev_q;
  logic [511:0] in_data_q;
  logic         in_first_q;
  logic         in_last_q;
  logic [127:0] in_desc_q;
  logic [63:0]  in_pi_q;

  // write state at the port registers
  logic         beat;
  logic         start;
  logic         in_write_q;
  logic         in_write_next;
  logic [6:0]   index;
  logic [6:0]   count_q;
  logic         in_range;
  logic         sector_start;
  logic         sector_end;
  logic [2:0]   slot;
  logic [2:0]   slot_q;
  logic [2:0]   sectors;
  logic [2:0]   sectors_q;
  logic [31:0]  expect_ref;
  logic [31:0]  expect_ref_q;
  logic         ref_bad;
  logic         length_bad;

  // slots
  logic [7:0]   used_q;
  logic [2:0]   lowest_free;
  logic [3:0]   free_count;
  logic [7:0]   alloc_onehot;
  logic [7:0]   release_onehot;
  logic [7:0]   error_onehot;
  logic         ready_next;
  logic [3:0]   spare;

  // guard pipeline
  logic         c1_valid;
  logic         c1_crc;
  logic         c1_start;
  logic         c1_check;
  logic         c1_last;
  logic         c1_ref_bad;
  logic         c1_length_bad;
  logic [2:0]   c1_slot;
  logic [15:0]  c1_guard;
  logic [7:0][15:0] c1_part;
  logic [7:0][15:0] lane_part;
  logic [15:0]  beat_crc;
  logic [15:0]  shifted;
  logic         c2_valid;
  logic         c2_check;
  logic         c2_last;
  logic         c2_ref_bad;
  logic         c2_length_bad;
  logic [2:0]   c2_slot;
  logic [15:0]  c2_guard;
  logic [15:0]  crc_q;
  logic         guard_bad;
  logic         any_guard;
  logic         any_ref;
  logic         acc_guard_q;
  logic         acc_ref_q;

  // verdict
  logic         verdict_valid_q;
  logic [2:0]   verdict_slot_q;
  logic [1:0]   verdict_status_q;

  // descriptors and queues
  logic [7:0][127:0] desc_q;
  logic [7:0][1:0]   status_q;
  logic [7:0]        bad_q;
  logic [7:0][2:0]   order_q;
  logic [2:0]        order_head_q;
  logic [2:0]        order_tail_q;
  logic [3:0]        order_count_q;
  logic              push_good;
  logic [2:0]        err_slot;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      ready_prev_q <= 1'b0;
      host_in_ready <= 1'b0;
    end else begin
      in_valid_q <= host_in_valid;
      ready_prev_q <= host_in_ready;
      host_in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= host_in_data;
    in_first_q <= host_in_first;
    in_last_q <= host_in_last;
    in_desc_q <= host_in_desc;
    in_pi_q <= host_in_pi;
  end

  // A beat without an open write starts one; host_in_first is not needed to find it.
  assign beat = in_valid_q & ready_prev_q;
  assign start = beat & ~in_write_q;
  assign index = start ? 7'd0 : count_q;
  assign in_range = ~index[6];
  assign sector_start = index[2:0] == 3'd0;
  assign sector_end = index[2:0] == 3'd7;
  assign slot = start ? lowest_free : slot_q;
  assign sectors = start ? in_desc_q[21:19] : sectors_q;
  assign expect_ref = start ? in_desc_q[63:32] : expect_ref_q;
  assign ref_bad = in_range & sector_end & (in_pi_q[31:0] != expect_ref);
  assign length_bad = in_last_q & (index != {1'b0, sectors, 3'b111});
  assign in_write_next = beat ? ~in_last_q : in_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write_q <= 1'b0;
      count_q <= 7'd0;
    end else begin
      in_write_q <= in_write_next;
      if (beat) begin
        count_q <= in_range ? index + 7'd1 : index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      slot_q <= slot;
      sectors_q <= sectors;
      expect_ref_q <= sector_end ? expect_ref + 32'd1 : expect_ref;
    end
  end

  // staging write
  assign stage_wr_valid = beat & in_range;
  assign stage_wr_slot = slot;
  assign stage_wr_beat = index[5:0];
  assign stage_wr_data = in_data_q;

  // slot allocation
  always_comb begin
    lowest_free = 3'd0;
    free_count = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!used_q[i]) begin
        lowest_free = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + {3'd0, ~used_q[i]};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    assign alloc_onehot[i] = start & (lowest_free == 3'(i));
    assign release_onehot[i] = slot_free_valid & (slot_free_slot == 3'(i));
    assign error_onehot[i] = err_valid & err_ready & (err_slot == 3'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= 8'd0;
    end else begin
      used_q <= (used_q | alloc_onehot) & ~release_onehot & ~error_onehot;
    end
  end

  // ready: keep a slot for a write that may start with the next beat
  assign spare = {3'd0, start} + {3'd0, host_in_ready & ~in_write_next};

  always_comb begin
    if (!core_ready) begin
      ready_next = 1'b0;
    end else if (intake_enable) begin
      ready_next = free_count > spare;
    end else begin
      ready_next = ~host_in_ready & in_write_next;
    end
  end

  // descriptor per slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (alloc_onehot[i]) begin
        desc_q[i] <= in_desc_q;
      end
    end
  end

  // partial CRCs of 64-bit pieces
  for (genvar l = 0; l < 8; l++) begin : g_lane
    for (genvar j = 0; j < 16; j++) begin : g_bit
      assign lane_part[l][j] = ^(in_data_q[64 * l +: 64] & BEAT_MASK[j][64 * l +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_crc <= 1'b0;
      c1_start <= 1'b0;
      c1_check <= 1'b0;
      c1_last <= 1'b0;
      c1_ref_bad <= 1'b0;
      c1_length_bad <= 1'b0;
    end else begin
      c1_valid <= beat & (in_range | in_last_q);
      c1_crc <= beat & in_range;
      c1_start <= sector_start;
      c1_check <= in_range & sector_end;
      c1_last <= in_last_q;
      c1_ref_bad <= ref_bad;
      c1_length_bad <= length_bad | (in_last_q & ~in_range);
    end
  end

  always_ff @(posedge clk) begin
    c1_part <= lane_part;
    c1_slot <= slot;
    c1_guard <= in_pi_q[63:48];
  end

  // sector accumulate
  assign beat_crc = c1_part[0] ^ c1_part[1] ^ c1_part[2] ^ c1_part[3] ^ c1_part[4] ^ c1_part[5] ^ c1_part[6] ^
                    c1_part[7];

  for (genvar j = 0; j < 16; j++) begin : g_shift
    assign shifted[j] = ^(crc_q & SHIFT_MASK[j]);
  end

  always_ff @(posedge clk) begin
    if (c1_valid && c1_crc) begin
      crc_q <= c1_start ? beat_crc : (shifted ^ beat_crc);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_check <= 1'b0;
      c2_last <= 1'b0;
      c2_ref_bad <= 1'b0;
      c2_length_bad <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_check <= c1_check & c1_crc;
      c2_last <= c1_last;
      c2_ref_bad <= c1_ref_bad;
      c2_length_bad <= c1_length_bad;
    end
  end

  always_ff @(posedge clk) begin
    c2_slot <= c1_slot;
    c2_guard <= c1_guard;
  end

  // guard compare and status per write
  assign guard_bad = c2_check & (crc_q != c2_guard);
  assign any_guard = acc_guard_q | guard_bad | c2_length_bad;
  assign any_ref = acc_ref_q | c2_ref_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_guard_q <= 1'b0;
      acc_ref_q <= 1'b0;
      verdict_valid_q <= 1'b0;
      guard_error <= 1'b0;
      reftag_error <= 1'b0;
    end else begin
      verdict_valid_q <= c2_valid & c2_last;
      guard_error <= c2_valid & c2_last & any_guard;
      reftag_error <= c2_valid & c2_last & ~any_guard & any_ref;
      if (c2_valid) begin
        acc_guard_q <= any_guard & ~c2_last;
        acc_ref_q <= any_ref & ~c2_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid && c2_last) begin
      verdict_slot_q <= c2_slot;
      verdict_status_q <= any_guard ? 2'd1 : (any_ref ? 2'd2 : 2'd0);
    end
  end

  // waiting queue of good writes, in arrival order
  assign push_good = verdict_valid_q & (verdict_status_q == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_q <= 3'd0;
      order_tail_q <= 3'd0;
      order_count_q <= 4'd0;
    end else begin
      order_count_q <= order_count_q + {3'd0, push_good} - {3'd0, wq_pop};
      if (push_good) begin
        order_tail_q <= order_tail_q + 3'd1;
      end
      if (wq_pop) begin
        order_head_q <= order_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_good) begin
      order_q[order_tail_q] <= verdict_slot_q;
    end
  end

  assign wq_valid = order_count_q != 4'd0;
  assign wq_slot = order_q[order_head_q];
  assign wq_desc = desc_q[wq_slot];

  // bad writes wait for their error ack
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_q <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (verdict_valid_q && verdict_status_q != 2'd0 && verdict_slot_q == 3'(i)) begin
          bad_q[i] <= 1'b1;
        end else if (error_onehot[i]) begin
          bad_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid_q) begin
      status_q[verdict_slot_q] <= verdict_status_q;
    end
  end

  always_comb begin
    err_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bad_q[i]) begin
        err_slot = 3'(i);
      end
    end
  end

  assign err_valid = bad_q != 8'd0;
  assign err_tag = desc_q[err_slot][15:0];
  assign err_queue = desc_q[err_slot][18:16];
  assign err_status = status_q[err_slot];

  // The application tag is not checked, and a write starts on any beat when none is open.
  logic unused_inputs;

  assign unused_inputs = ^{in_first_q, in_pi_q[47:32]};

  // checks
  a_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    order_count_q <= 4'd8);
  a_alloc_free_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> !used_q[lowest_free]);

endmodule
