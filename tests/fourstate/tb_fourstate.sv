// Four-state check of akure_mce from an unknown start: every control output is 0 or 1 after the resets
`timescale 1ns/1ps

module tb_fourstate;

  localparam real CLK_PERIOD = 0.851;
  localparam int  RESET_CYCLES = 20;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  logic         host_in_valid = 1'b0;
  logic         host_ack_ready = 1'b1;
  logic         cache_wr_ready = 1'b1;
  logic         link_tx_credit = 1'b0;
  logic         link_rx_valid = 1'b0;
  logic         replay_ready = 1'b1;
  logic         failover_req = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;

  // Outputs
  logic [15:0]  scan_out;
  logic         host_in_ready;
  logic         host_ack_valid;
  logic [15:0]  host_ack_tag;
  logic [2:0]   host_ack_queue;
  logic [1:0]   host_ack_status;
  logic         cache_wr_valid;
  logic [23:0]  cache_wr_addr;
  logic [511:0] cache_wr_data;
  logic         link_tx_valid;
  logic [511:0] link_tx_data;
  logic [127:0] link_tx_side;
  logic         link_rx_credit;
  logic         replay_valid;
  logic [127:0] replay_desc;
  logic         failover_active;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [575:0] pass_out;

  akure_mce u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_in_data(512'h0),
    .host_in_first(1'b0),
    .host_in_last(1'b0),
    .host_in_desc(128'h0),
    .host_in_pi(64'h0),
    .host_ack_valid(host_ack_valid),
    .host_ack_ready(host_ack_ready),
    .host_ack_tag(host_ack_tag),
    .host_ack_queue(host_ack_queue),
    .host_ack_status(host_ack_status),
    .cache_wr_valid(cache_wr_valid),
    .cache_wr_ready(cache_wr_ready),
    .cache_wr_addr(cache_wr_addr),
    .cache_wr_data(cache_wr_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_data(link_tx_data),
    .link_tx_side(link_tx_side),
    .link_tx_credit(link_tx_credit),
    .link_rx_valid(link_rx_valid),
    .link_rx_msg(128'h0),
    .link_rx_credit(link_rx_credit),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_desc(replay_desc),
    .failover_req(failover_req),
    .failover_active(failover_active),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .pass_in(576'h0),
    .pass_out(pass_out)
  );

  // Clocks, aclk at half rate with rising edges on clk's
  always #(CLK_PERIOD / 2) clk = !clk;

  always @(posedge clk) aclk <= !aclk;

  // Control outputs
  localparam int OUTPUTS = 16;

  string names[OUTPUTS] = '{
    "host_in_ready", "host_ack_valid", "host_ack_status", "cache_wr_valid",
    "link_tx_valid", "link_rx_credit", "replay_valid", "failover_active",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out"
  };

  // With +status_when_valid, a status or response field counts only while its valid is high.
  bit status_when_valid = 1'b0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(host_in_ready);
      1: return $isunknown(host_ack_valid);
      2: return (!status_when_valid || host_ack_valid === 1'b1) && $isunknown(host_ack_status);
      3: return $isunknown(cache_wr_valid);
      4: return $isunknown(link_tx_valid);
      5: return $isunknown(link_rx_credit);
      6: return $isunknown(replay_valid);
      7: return $isunknown(failover_active);
      8: return $isunknown(s_axi_awready);
      9: return $isunknown(s_axi_wready);
      10: return $isunknown(s_axi_bvalid);
      11: return (!status_when_valid || s_axi_bvalid === 1'b1) && $isunknown(s_axi_bresp);
      12: return $isunknown(s_axi_arready);
      13: return $isunknown(s_axi_rvalid);
      14: return (!status_when_valid || s_axi_rvalid === 1'b1) && $isunknown(s_axi_rresp);
      15: return $isunknown(scan_out);
      default: return 1'b1;
    endcase
  endfunction

  int  checked_cycles = 0;
  int  unknown_cycles[OUTPUTS];
  real first_unknown[OUTPUTS];
  bit  checking = 1'b0;
  bit  link_reset_seen = 1'b0;
  bit  read_done = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(i)) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = $realtime;
          unknown_cycles[i]++;
        end
      end
      if (link_tx_valid === 1'b1) link_reset_seen = 1'b1;
    end
  end

  // One register read over AXI, to move the slave's handshakes
  task automatic axi_read(logic [11:0] address);
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
    read_done = 1'b1;
  endtask

  initial begin
    int passed;
    int failed;
    status_when_valid = $test$plusargs("status_when_valid");

    // Power-up with every reset low, then por_n, rst_n and aresetn in turn
    repeat (RESET_CYCLES) @(negedge clk);
    por_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    // A credit from the switch lets the first LINK_RESET leave.
    fork
      begin
        repeat (300) @(negedge clk);
        link_tx_credit = 1'b1;
        @(negedge clk);
        link_tx_credit = 1'b0;
      end
      begin
        repeat (20) @(negedge clk);
        axi_read(12'h000);
      end
    join_none
    repeat (CHECK_CYCLES) @(negedge clk);
    disable fork;
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d cycles, first at %0.3f ns",
                 names[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
      end
    end
    $display("INFO AXI read %s, link_tx_valid %s", read_done ? "answered" : "not answered",
             link_reset_seen ? "seen" : "not seen");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
