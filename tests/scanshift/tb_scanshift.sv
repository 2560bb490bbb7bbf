// Scan shift of akure_mce: a random pattern through all 16 chains, checked at scan_out and in every flop
`timescale 1ns/1ps

module tb_scanshift;

  localparam real PERIOD = 10.0;
  localparam real SAMPLE = 1.0;
  localparam int  SELECT_CYCLES = 4;
  localparam int  MARGIN = 64;

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  akure_mce u_dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .por_n(1'b1),
    .aclk(1'b0),
    .aresetn(1'b1),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_in_valid(1'b0),
    .host_in_ready(),
    .host_in_data(512'h0),
    .host_in_first(1'b0),
    .host_in_last(1'b0),
    .host_in_desc(128'h0),
    .host_in_pi(64'h0),
    .host_ack_valid(),
    .host_ack_ready(1'b0),
    .host_ack_tag(),
    .host_ack_queue(),
    .host_ack_status(),
    .cache_wr_valid(),
    .cache_wr_ready(1'b0),
    .cache_wr_addr(),
    .cache_wr_data(),
    .link_tx_valid(),
    .link_tx_data(),
    .link_tx_side(),
    .link_tx_credit(1'b0),
    .link_rx_valid(1'b0),
    .link_rx_msg(128'h0),
    .link_rx_credit(),
    .replay_valid(),
    .replay_ready(1'b0),
    .replay_desc(),
    .failover_req(1'b0),
    .failover_active(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .pass_in(576'h0),
    .pass_out()
  );

  // Chain lengths, parities and flop taps
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH + MARGIN;

  bit   stream [CHAINS][SHIFT_CYCLES];
  logic observed [CHAINS][SHIFT_CYCLES + 1];

  int out_checked [CHAINS];
  int out_wrong [CHAINS];
  int out_unknown [CHAINS];
  int first_out_wrong [CHAINS];
  int flop_checked [CHAINS];
  int flop_wrong [CHAINS];
  int first_flop_wrong [CHAINS];
  int first_flop_cycle [CHAINS];

  // After `cycle` rising edges, scan_out carries the bit that went in
  // `length` edges earlier and flop i the one that went in i edges earlier.
  // Each is checked from the cycle that the pattern reaches it.
  function automatic void check_out(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      logic bit_out = scan_out[CHAIN_PORT[c]];
      observed[c][cycle] = bit_out;
      if (cycle < CHAIN_LENGTH[c]) continue;
      out_checked[c]++;
      if ($isunknown(bit_out)) out_unknown[c]++;
      if (bit_out !== (stream[c][cycle - CHAIN_LENGTH[c]] ^ CHAIN_OUT_PARITY[c])) begin
        if (out_wrong[c] == 0) first_out_wrong[c] = cycle;
        out_wrong[c]++;
      end
    end
  endfunction

  function automatic void check_flops(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 1; i <= CHAIN_LENGTH[c] && i <= cycle; i++) begin
        flop_checked[c]++;
        if (flop_qn[c][i] !== !(stream[c][cycle - i] ^ FLOP_PARITY[c][i])) begin
          if (flop_wrong[c] == 0) begin
            first_flop_wrong[c] = i;
            first_flop_cycle[c] = cycle;
          end
          flop_wrong[c]++;
        end
      end
    end
  endfunction

  // Delay and inversion that explain what came out, for the report of a failed chain
  function automatic string explain(int c);
    for (int delay = 1; delay <= SHIFT_CYCLES / 2; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle <= SHIFT_CYCLES && fits; cycle++) begin
          if (observed[c][cycle] !== (stream[c][cycle - delay] ^ inverted[0])) fits = 1'b0;
        end
        if (fits) return $sformatf("out after %0d cycles with parity %0d", delay, inverted);
      end
    end
    return "no delay fits";
  endfunction

  int seed = 1;
  int passed = 0;
  int failed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) stream[c][cycle] = $urandom_range(1, 0);
    end
    $display("INFO %0d chains, longest %0d, %0d shift cycles, seed %0d", CHAINS, MAX_LENGTH,
             SHIFT_CYCLES, seed);

    // Shift mode, with the stagger selects settled over a few clock cycles
    #(PERIOD);
    scan_mode = 1'b1;
    #(PERIOD);
    scan_en = 1'b1;
    repeat (SELECT_CYCLES) begin
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // scan_in changes and scan_out is sampled 1 ns after the falling edge,
    // far from the rising edge and from every stagger step.
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      #(SAMPLE);
      check_out(cycle);
      check_flops(cycle);
      if (cycle == SHIFT_CYCLES) break;
      for (int c = 0; c < CHAINS; c++) scan_in[CHAIN_PORT[c]] = stream[c][cycle];
      #(PERIOD / 2 - SAMPLE) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (out_wrong[c] == 0 && flop_wrong[c] == 0 && out_checked[c] > 0) begin
        passed++;
        $display("PASS %s scan_out[%0d] length %0d parity %0d: %0d bits out, %0d flop states",
                 CHAIN_NAME[c], CHAIN_PORT[c], CHAIN_LENGTH[c], CHAIN_OUT_PARITY[c],
                 out_checked[c], flop_checked[c]);
      end else begin
        failed++;
        $display("FAIL %s scan_out[%0d] length %0d parity %0d: %0d of %0d bits out wrong (%0d unknown)%s, %s; %0d of %0d flop states wrong%s",
                 CHAIN_NAME[c], CHAIN_PORT[c], CHAIN_LENGTH[c], CHAIN_OUT_PARITY[c],
                 out_wrong[c], out_checked[c], out_unknown[c],
                 out_wrong[c] ? $sformatf(", first at cycle %0d", first_out_wrong[c]) : "",
                 explain(c), flop_wrong[c], flop_checked[c],
                 flop_wrong[c] ? $sformatf(", first flop %0d at cycle %0d", first_flop_wrong[c],
                                           first_flop_cycle[c]) : "");
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift mismatch");
    $finish;
  end

endmodule
