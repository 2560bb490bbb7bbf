// The mirror log keeps 1,024 peer records in a ring over four 256x128 SRAMs,
// interleaved on the two low pointer bits. Records are appended at the tail,
// the oldest are freed from the head, and replay reads any record in between.
// When an append and a read want the same SRAM in one cycle the append goes
// first and the read is refused for that cycle.

module mce_mlog (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // append and free
  input  logic         append_valid,
  input  logic [127:0] append_data,
  input  logic         free_valid,
  input  logic [10:0]  free_head,

  // ring state
  output logic [10:0]  head,
  output logic [10:0]  tail,
  output logic [10:0]  occupancy,

  // read port
  input  logic         rd_valid,
  input  logic [9:0]   rd_ptr,
  output logic         rd_grant,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (append_valid) begin
        tail <= tail + 11'd1;
      end
      if (free_valid) begin
        head <= free_head;
      end
    end
  end

  assign occupancy = tail - head;

  // Arbitration
  assign rd_grant = rd_valid && !(append_valid && (rd_ptr[1:0] == tail[1:0]));

  // SRAM input registers
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][127:0] sram_wdata;
  logic [3:0][127:0] sram_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic append_here;
    logic read_here;

    assign append_here = append_valid && (tail[1:0] == 2'(b));
    assign read_here = rd_grant && (rd_ptr[1:0] == 2'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= append_here || read_here;
        sram_we[b] <= append_here;
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        sram_addr[b] <= tail[9:2];
        sram_wdata[b] <= append_data;
      end else if (read_here) begin
        sram_addr[b] <= rd_ptr[9:2];
      end
    end

    mce_sram_256x128 u_sram (
      .clk(clk),
      .scan_mode(scan_mode),
      .ce(sram_ce[b]),
      .we(sram_we[b]),
      .addr(sram_addr[b]),
      .wdata(sram_wdata[b]),
      .rdata(sram_rdata[b])
    );
  end

  // Read data, captured next to each SRAM
  logic [1:0]        issue_bank;
  logic [1:0]        macro_bank;
  logic [1:0]        capture_bank;
  logic              issue_read;
  logic              macro_read;
  logic              capture_read;
  logic [3:0][127:0] capture_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      macro_read <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      issue_read <= rd_grant;
      macro_read <= issue_read;
      capture_read <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= rd_ptr[1:0];
    macro_bank <= issue_bank;
    capture_bank <= macro_bank;
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    always_ff @(posedge clk) begin
      if (macro_read && (macro_bank == 2'(b))) begin
        capture_data[b] <= sram_rdata[b];
      end
    end
  end

  assign rd_data_valid = capture_read;
  assign rd_data = capture_data[capture_bank];

endmodule
