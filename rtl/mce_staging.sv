// Staging buffer: eight slots of up to 64 beats.
// Each 512-bit beat is split into four 128-bit lanes, and the two banks of a lane hold the even and odd
// beats, so a write and a read can go in the same cycle when they fall in different banks. When both want
// one bank the write goes and the read is refused for that cycle. Read data is captured at each SRAM and
// selected by bank in the following cycle.
module mce_staging (
  input  logic         clk,
  input  logic         scan_mode,

  // write port
  input  logic         wr_valid,
  input  logic [2:0]   wr_slot,
  input  logic [5:0]   wr_beat,
  input  logic [511:0] wr_data,

  // read port
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [2:0]   rd_slot,
  input  logic [5:0]   rd_beat,
  output logic [511:0] rd_data
);

  logic       read_go;
  logic       read_bank_q;
  logic       capture_bank_q;
  logic [1:0] read_q;

  assign rd_ready = ~(wr_valid & (wr_beat[0] == rd_beat[0]));
  assign read_go = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    read_q[0] <= read_go & ~rd_beat[0];
    read_q[1] <= read_go & rd_beat[0];
    read_bank_q <= rd_beat[0];
    capture_bank_q <= read_bank_q;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0][127:0] captured_q;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic         write_here;
      logic         read_here;
      logic         ce;
      logic [7:0]   addr;
      logic [127:0] rdata;

      assign write_here = wr_valid & (wr_beat[0] == 1'(bank));
      assign read_here = read_go & (rd_beat[0] == 1'(bank));
      assign ce = write_here | read_here;
      assign addr = write_here ? {wr_slot, wr_beat[5:1]} : {rd_slot, rd_beat[5:1]};

      mce_sram_256x128 u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (ce),
        .we        (write_here),
        .addr      (addr),
        .wdata     (wr_data[128 * lane +: 128]),
        .rdata     (rdata)
      );

      // capture next to the SRAM
      always_ff @(posedge clk) begin
        if (read_q[bank]) begin
          captured_q[bank] <= rdata;
        end
      end
    end

    assign rd_data[128 * lane +: 128] = captured_q[capture_bank_q];
  end

endmodule
