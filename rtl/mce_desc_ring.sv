// Host descriptor ring: 64 slots for each of the eight host queues.
// Queues 0 to 3 live in one SRAM and 4 to 7 in the other. A slot is taken at insert (lowest free slot of
// its queue), written when the insert lands, read for the host ack tag and freed at the host ack. A read
// in the cycle of a write is refused, and the ack retire tries again in a later cycle.
module mce_desc_ring (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_mode,

  // slot allocation
  output logic [7:0]       avail,
  output logic [7:0][5:0]  lowest,
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_queue,

  // write at insert
  input  logic             wr_valid,
  input  logic [2:0]       wr_queue,
  input  logic [5:0]       wr_slot,
  input  logic [127:0]     wr_desc,

  // read at host ack
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [2:0]       rd_queue,
  input  logic [5:0]       rd_slot,
  output logic [127:0]     rd_data,

  // slot free at host ack
  input  logic             free_valid,
  input  logic [2:0]       free_queue,
  input  logic [5:0]       free_slot
);

  // lowest clear bit, by a tree of two-way choices; 0 when every bit is set
  function automatic logic [5:0] lowest_clear(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0][5:0] index;
    any = ~bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int g = 0; g < (32 >> level); g++) begin
        index[g] = any[2 * g] ? index[2 * g] : (index[2 * g + 1] | 6'(1 << level));
        any[g] = any[2 * g] | any[2 * g + 1];
      end
    end
    return any[0] ? index[0] : 6'd0;
  endfunction

  logic [7:0][63:0] used_q;
  logic [7:0][5:0]  lowest_next;
  logic             read_go;
  logic [1:0]       read_q;
  logic             capture_half_q;
  logic [1:0][127:0] captured_q;

  // slot bitmaps
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [63:0] take;
    logic [63:0] give;

    assign take = (alloc_valid && alloc_queue == 3'(q)) ? (64'd1 << lowest[q]) : 64'd0;
    assign give = (free_valid && free_queue == 3'(q)) ? (64'd1 << free_slot) : 64'd0;

    assign lowest_next[q] = lowest_clear(used_q[q]);

    always_ff @(posedge clk) begin
      if (rst) begin
        used_q[q] <= 64'd0;
        lowest[q] <= 6'd0;
        avail[q] <= 1'b0;
      end else begin
        used_q[q] <= (used_q[q] | take) & ~give;
        lowest[q] <= lowest_next[q];
        avail[q] <= ~&used_q[q];
      end
    end
  end

  // Any write holds off the read, not only one to the same SRAM, to keep rd_ready a register output.
  assign rd_ready = ~wr_valid;
  assign read_go = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 2'd0;
      capture_half_q <= 1'b0;
    end else begin
      read_q[0] <= read_go & ~rd_queue[2];
      read_q[1] <= read_go & rd_queue[2];
      capture_half_q <= rd_queue[2];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         write_here;
    logic         read_here;
    logic         ce;
    logic [7:0]   addr;
    logic [127:0] rdata;

    assign write_here = wr_valid & (wr_queue[2] == 1'(h));
    assign read_here = read_go & (rd_queue[2] == 1'(h));
    assign ce = write_here | read_here;
    assign addr = write_here ? {wr_queue[1:0], wr_slot} : {rd_queue[1:0], rd_slot};

    mce_sram_256x128 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (write_here),
      .addr      (addr),
      .wdata     (wr_desc),
      .rdata     (rdata)
    );

    // capture next to the SRAM
    always_ff @(posedge clk) begin
      if (read_q[h]) begin
        captured_q[h] <= rdata;
      end
    end
  end

  logic capture_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_select_q <= 1'b0;
    end else begin
      capture_select_q <= capture_half_q;
    end
  end

  assign rd_data = captured_q[capture_select_q];

  // checks
  a_alloc_has_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc_valid |-> avail[alloc_queue] && !used_q[alloc_queue][lowest[alloc_queue]]);
  a_free_is_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid |-> used_q[free_queue][free_slot]);

endmodule
