// Failover replay. A start walks the mirror log from the oldest record to the
// tail, including records appended meanwhile, and issues each record on
// replay_desc with valid/ready. One record waits in a buffer behind the port
// register. A RETIRE that frees the record in the buffer, or the one being
// read, drops it and moves the fetch pointer to the new oldest record. Once
// replay_valid is high the port record stays until it is taken, freed or not.

module mce_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_failover,
  input  logic         start_command,

  // mirror log
  input  logic [10:0]  log_head,
  input  logic [10:0]  log_tail,
  input  logic         log_free_valid,
  input  logic [10:0]  log_free_count,
  output logic         rd_valid,
  output logic [9:0]   rd_ptr,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [127:0] rd_data,

  // replay port
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [127:0] replay_desc,

  // status
  output logic         failover_active,
  output logic         replay_done,
  output logic [10:0]  replayed
);

  // The fetch pointer and the buffered record keep their distance from the
  // log head, and each free is taken from them one cycle after the log has
  // moved its head. The borrow of that subtraction tells whether the record
  // was freed, so no separate compare is needed.
  logic [10:0]  free_amount;
  logic         start;
  logic [10:0]  fetch_ptr;
  logic [10:0]  fetch_offset;
  logic [11:0]  fetch_left;
  logic [10:0]  fetch_next_offset;
  logic         fetch_freed;
  logic         fetch_moved;
  logic         fetch_more;
  logic         reading;
  logic         read_dead;
  logic         read_done;
  logic         read_live;
  logic         buffer_valid;
  logic [10:0]  buffer_offset;
  logic [11:0]  buffer_left;
  logic [127:0] buffer_data;
  logic         buffer_freed;
  logic         port_load;
  logic         finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_amount <= '0;
    end else begin
      free_amount <= log_free_valid ? log_free_count : 11'd0;
    end
  end

  assign start = !failover_active && (start_failover || start_command);
  assign fetch_left = {1'b0, fetch_offset} - {1'b0, free_amount};
  assign fetch_freed = fetch_left[11];
  assign fetch_next_offset = fetch_offset + 11'd1 - free_amount;
  assign read_done = reading && rd_data_valid;
  assign read_live = read_done && !read_dead && !fetch_freed;

  // Fetch. Whether records are left is registered; it is not used in the
  // cycle after the pointer moves, and the tail only grows meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_more <= 1'b0;
    end else begin
      fetch_more <= fetch_ptr != log_tail;
    end
  end

  assign rd_valid = failover_active && !reading && !buffer_valid && !fetch_moved && fetch_more;
  assign rd_ptr = fetch_ptr[9:0];

  assign finished = failover_active && !reading && !buffer_valid && !replay_valid && (fetch_ptr == log_tail);

  always_ff @(posedge clk) begin
    if (rst) begin
      failover_active <= 1'b0;
      replay_done <= 1'b0;
    end else begin
      replay_done <= finished;
      if (start) begin
        failover_active <= 1'b1;
      end else if (finished) begin
        failover_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_dead <= 1'b0;
    end else begin
      if (rd_valid && rd_grant) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end
      if (read_done) begin
        read_dead <= 1'b0;
      end else if ((reading || rd_grant) && fetch_freed) begin
        read_dead <= 1'b1;
      end
    end
  end

  // A read whose record is freed before it returns, also one issued in the
  // cycle the free is taken, leaves the pointer where the free put it. The log head has already moved when a free is taken
  // here, so it is the new oldest record.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      fetch_offset <= '0;
      fetch_moved <= 1'b0;
    end else if (start || fetch_freed) begin
      fetch_ptr <= log_head;
      fetch_offset <= '0;
      fetch_moved <= 1'b1;
    end else if (read_live) begin
      fetch_ptr <= fetch_ptr + 11'd1;
      fetch_offset <= fetch_next_offset;
      fetch_moved <= 1'b1;
    end else begin
      fetch_offset <= fetch_left[10:0];
      fetch_moved <= 1'b0;
    end
  end

  // Buffer. A record freed in the cycle it moves to the port is still
  // issued, as if the RETIRE had come a cycle later.
  assign buffer_left = {1'b0, buffer_offset} - {1'b0, free_amount};
  assign buffer_freed = buffer_left[11];
  assign port_load = !replay_valid && buffer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (read_done) begin
      buffer_valid <= read_live;
    end else if (port_load || buffer_freed) begin
      buffer_valid <= 1'b0;
    end
  end

  // Only replay reads the log, so the data flag alone loads the buffer.
  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      buffer_data <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      buffer_offset <= fetch_left[10:0];
    end else begin
      buffer_offset <= buffer_left[10:0];
    end
  end

  // Port registers. replay_ready reaches only the valid flag and its own
  // register, so valid is low for a cycle after each transfer and the next
  // record follows one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (replay_valid) begin
      replay_valid <= !replay_ready;
    end else begin
      replay_valid <= port_load;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      replay_desc <= buffer_data;
    end
  end

  // Count of records taken, from registered copies of the port
  logic valid_seen;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_seen <= replay_valid;
      ready_seen <= replay_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replayed <= '0;
    end else if (start) begin
      replayed <= '0;
    end else if (valid_seen && ready_seen && (replayed != 11'h7FF)) begin
      replayed <= replayed + 11'd1;
    end
  end

  // Checks
  a_port_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    replay_valid && !replay_ready |=> replay_valid && $stable(replay_desc));

endmodule
