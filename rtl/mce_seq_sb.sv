// Per-volume sequence scoreboard, two volumes per 64-bit word (bits 23:0 sequence, bit 24 set, per half).
// A request reads the SRAM in its handshake cycle, the word is captured and updated over the next two
// cycles, and it is written back from the write-back register in the cycle after; the response is valid
// three cycles after the handshake. A request that reads the word still in the write-back register takes
// it from the register. After reset and on clear every word is written to zero, one a cycle, with ready low.
module mce_seq_sb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        clear,
  output logic        ready,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [8:0]  req_volume,
  input  logic        req_check,
  input  logic [23:0] req_seq,
  output logic        rsp_valid,
  output logic [23:0] rsp_seq,
  output logic        rsp_ok
);

  // clear sequencer
  logic        clearing_q;
  logic [7:0]  clear_addr_q;

  // request pipeline
  logic        accept;
  logic        read_q;
  logic        read_check_q;
  logic [8:0]  read_volume_q;
  logic [23:0] read_seq_q;
  logic        update_q;
  logic        update_check_q;
  logic [8:0]  update_volume_q;
  logic [23:0] update_seq_q;
  logic [23:0] update_next_q;
  logic [23:0] read_seq_next;
  logic        low_carry;
  logic        middle_carry;
  logic [63:0] word_q;
  logic        bypass_q;

  // update
  logic [63:0] current_word;
  logic [31:0] current_half;
  logic [23:0] stored_seq;
  logic        stored_set;
  logic        check_ok;
  logic [31:0] new_half;
  logic [63:0] new_word;

  // write-back register
  logic        wb_pending_q;
  logic        wb_valid_q;
  logic [7:0]  wb_addr_q;
  logic [63:0] wb_word_q;

  // SRAM port
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // clear after reset and on request
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 8'd0;
    end else if (clear) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 8'd0;
    end else if (clearing_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'hff) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign ready = ~clearing_q;

  // One read and one write per request, never in the same cycle.
  assign req_ready = ~clearing_q & ~clear & ~read_q & ~wb_pending_q;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      read_q <= accept;
      update_q <= read_q;
    end
  end

  // Sequence plus one in three 8-bit pieces with their carries formed alongside: synthesis builds a plain
  // 24-bit increment as one ripple chain, which misses the clock after placement.
  assign low_carry = &read_seq_q[7:0];
  assign middle_carry = low_carry & (&read_seq_q[15:8]);
  assign read_seq_next[7:0] = read_seq_q[7:0] + 8'd1;
  assign read_seq_next[15:8] = read_seq_q[15:8] + {7'd0, low_carry};
  assign read_seq_next[23:16] = read_seq_q[23:16] + {7'd0, middle_carry};

  always_ff @(posedge clk) begin
    if (accept) begin
      read_check_q <= req_check;
      read_volume_q <= req_volume;
      read_seq_q <= req_seq;
    end
    if (read_q) begin
      update_check_q <= read_check_q;
      update_volume_q <= read_volume_q;
      update_seq_q <= read_seq_q;
      update_next_q <= read_seq_next;
    end
  end

  // SRAM output captured here, with the bypass decided alongside
  always_ff @(posedge clk) begin
    if (read_q) begin
      word_q <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bypass_q <= 1'b0;
    end else if (read_q) begin
      if (update_q) begin
        bypass_q <= update_volume_q[8:1] == read_volume_q[8:1];
      end else begin
        bypass_q <= wb_valid_q & (wb_addr_q == read_volume_q[8:1]);
      end
    end
  end

  // read-modify-write
  assign current_word = bypass_q ? wb_word_q : word_q;
  assign current_half = update_volume_q[0] ? current_word[63:32] : current_word[31:0];
  assign stored_seq = current_half[23:0];
  assign stored_set = current_half[24];
  assign check_ok = ~stored_set | (stored_seq == update_seq_q);

  always_comb begin
    if (!update_check_q) begin
      new_half = {7'd0, 1'b1, stored_seq + 24'd1};
    end else if (check_ok) begin
      new_half = {7'd0, 1'b1, update_next_q};
    end else begin
      new_half = current_half;
    end
  end

  assign new_word = update_volume_q[0] ? {new_half, current_word[31:0]} : {current_word[63:32], new_half};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wb_pending_q <= 1'b0;
      wb_valid_q <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      wb_pending_q <= update_q;
      if (update_q) begin
        wb_valid_q <= 1'b1;
      end
      rsp_valid <= update_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update_q) begin
      wb_addr_q <= update_volume_q[8:1];
      wb_word_q <= new_word;
      rsp_seq <= stored_seq;
      rsp_ok <= ~update_check_q | check_ok;
    end
  end

  // SRAM port: clear, write-back, read
  always_comb begin
    if (clearing_q) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = clear_addr_q;
      sram_wdata = 64'd0;
    end else if (wb_pending_q) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = wb_addr_q;
      sram_wdata = wb_word_q;
    end else begin
      sram_ce = accept;
      sram_we = 1'b0;
      sram_addr = req_volume[8:1];
      sram_wdata = wb_word_q;
    end
  end

  mce_sram_256x64 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  // checks
  a_no_read_on_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(accept && (wb_pending_q || clearing_q)));

endmodule
