// Failover replay. A start walks the mirror log from the oldest record to the
// tail, including records appended meanwhile, and issues each record on
// replay_desc with valid/ready. One record waits in a buffer behind the port
// register. A RETIRE that frees the record on the port or in the buffer takes
// it back (valid falls without a transfer), so no freed record is issued.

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

  // The buffer and the port keep their record's distance from the head, less
  // every free since. A free that is on its way to the log then takes a record
  // back with a single compare, on the same edge as the log drops it.
  logic [10:0]  free_amount;
  logic [10:0]  occupancy;
  logic [10:0]  fetch_ptr;
  logic [10:0]  fetch_offset;
  logic         fetch_behind;
  logic         reading;
  logic         buffer_valid;
  logic         buffer_dead;
  logic [10:0]  buffer_offset;
  logic [127:0] buffer_data;
  logic         buffer_live;
  logic [10:0]  port_offset;
  logic         port_live;
  logic         port_load;
  logic         finished;

  assign free_amount = log_free_valid ? log_free_count : 11'd0;
  assign occupancy = log_tail - log_head;
  assign fetch_offset = fetch_ptr - log_head;

  // Fetch. A fetch pointer left behind the head is noticed a cycle late, which
  // costs at most one read of a freed record that the buffer then drops.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_behind <= 1'b0;
    end else begin
      fetch_behind <= (fetch_offset > occupancy) || (fetch_offset < free_amount);
    end
  end

  assign rd_valid = failover_active && !reading && !buffer_valid && !fetch_behind && (fetch_ptr != log_tail);
  assign rd_ptr = fetch_ptr[9:0];

  assign finished = failover_active && !reading && !buffer_valid && !replay_valid && (fetch_ptr == log_tail);

  always_ff @(posedge clk) begin
    if (rst) begin
      failover_active <= 1'b0;
      replay_done <= 1'b0;
      reading <= 1'b0;
      fetch_ptr <= '0;
    end else begin
      replay_done <= 1'b0;
      if (!failover_active) begin
        if (start_failover || start_command) begin
          failover_active <= 1'b1;
          fetch_ptr <= log_head;
        end
      end else if (finished) begin
        failover_active <= 1'b0;
        replay_done <= 1'b1;
      end else if (rd_valid && rd_grant) begin
        reading <= 1'b1;
      end else if (reading && rd_data_valid) begin
        reading <= 1'b0;
        fetch_ptr <= fetch_ptr + 11'd1;
      end else if (!reading && fetch_behind) begin
        fetch_ptr <= log_head;
      end
    end
  end

  // Buffer
  assign buffer_live = !buffer_dead && !(buffer_offset < free_amount);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (reading && rd_data_valid) begin
      buffer_valid <= 1'b1;
    end else if (port_load || !buffer_live) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading && rd_data_valid) begin
      buffer_data <= rd_data;
      buffer_offset <= fetch_offset - free_amount;
      buffer_dead <= (fetch_offset >= occupancy) || (fetch_offset < free_amount);
    end else begin
      buffer_offset <= buffer_offset - free_amount;
    end
  end

  // Port registers. replay_ready reaches only these and the buffer flag.
  assign port_load = !replay_valid || replay_ready;
  assign port_live = !(port_offset < free_amount);

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (port_load) begin
      replay_valid <= buffer_valid && buffer_live;
    end else if (!port_live) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && buffer_valid) begin
      replay_desc <= buffer_data;
      port_offset <= buffer_offset - free_amount;
    end else begin
      port_offset <= port_offset - free_amount;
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
    end else if (!failover_active && (start_failover || start_command)) begin
      replayed <= '0;
    end else if (valid_seen && ready_seen && (replayed != 11'h7FF)) begin
      replayed <= replayed + 11'd1;
    end
  end

endmodule
