// Top-level testbench of akure_mce
`timescale 1ns/1ps

module akure_mce_tb;
  import akure_mce_tb_env::*;

  akure_mce_bus bus ();

  // Clocks: aclk is clk divided by two, rising edges together
  logic clk = 1'b1;
  logic aclk = 1'b1;
  longint cyc = 0;

  initial begin
    real period_ns;
    real half_high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(half_high) clk = 1'b0;
      #(period_ns - half_high);
      clk = 1'b1;
      aclk = ~aclk;
      cyc++;
    end
  end

  assign bus.clk = clk;
  assign bus.aclk = aclk;
  assign bus.cyc = cyc;

  // The environment writes the inputs through its interface handle, and the
  // simulator may not schedule the design on those writes. They are copied here,
  // by processes of this module, so that every change reaches the design.
  logic scan_clk;
  logic rst_n;
  logic por_n;
  logic aresetn;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic host_in_valid;
  logic [511:0] host_in_data;
  logic host_in_first;
  logic host_in_last;
  logic [127:0] host_in_desc;
  logic [63:0] host_in_pi;
  logic host_ack_ready;
  logic cache_wr_ready;
  logic link_tx_credit;
  logic link_rx_valid;
  logic [127:0] link_rx_msg;
  logic replay_ready;
  logic failover_req;
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic s_axi_rready;
  logic [575:0] pass_in;

  // Test-mode pins, resets and failover_req change between clock edges
  initial forever begin
    #0.05;
    scan_clk = bus.scan_clk;
    rst_n = bus.rst_n;
    por_n = bus.por_n;
    aresetn = bus.aresetn;
    scan_mode = bus.scan_mode;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
    failover_req = bus.failover_req;
  end

  akure_mce dut (
    .clk(clk),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .aresetn(aresetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out),
    .host_in_valid(host_in_valid),
    .host_in_ready(bus.host_in_ready),
    .host_in_data(host_in_data),
    .host_in_first(host_in_first),
    .host_in_last(host_in_last),
    .host_in_desc(host_in_desc),
    .host_in_pi(host_in_pi),
    .host_ack_valid(bus.host_ack_valid),
    .host_ack_ready(host_ack_ready),
    .host_ack_tag(bus.host_ack_tag),
    .host_ack_queue(bus.host_ack_queue),
    .host_ack_status(bus.host_ack_status),
    .cache_wr_valid(bus.cache_wr_valid),
    .cache_wr_ready(cache_wr_ready),
    .cache_wr_addr(bus.cache_wr_addr),
    .cache_wr_data(bus.cache_wr_data),
    .link_tx_valid(bus.link_tx_valid),
    .link_tx_data(bus.link_tx_data),
    .link_tx_side(bus.link_tx_side),
    .link_tx_credit(link_tx_credit),
    .link_rx_valid(link_rx_valid),
    .link_rx_msg(link_rx_msg),
    .link_rx_credit(bus.link_rx_credit),
    .replay_valid(bus.replay_valid),
    .replay_ready(replay_ready),
    .replay_desc(bus.replay_desc),
    .failover_req(failover_req),
    .failover_active(bus.failover_active),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(bus.s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(bus.s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(bus.s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(bus.s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(bus.s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(bus.s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(bus.s_axi_rdata),
    .s_axi_rresp(bus.s_axi_rresp),
    .pass_in(pass_in),
    .pass_out(bus.pass_out)
  );

  mce_env env;

  initial begin
    env = new(bus);
    fork
      env.watchdog();
    join_none
    env.main();
  end

  always @(negedge clk) begin
    if (env != null)
      env.tick();
    host_in_valid = bus.host_in_valid;
    host_in_data = bus.host_in_data;
    host_in_first = bus.host_in_first;
    host_in_last = bus.host_in_last;
    host_in_desc = bus.host_in_desc;
    host_in_pi = bus.host_in_pi;
    host_ack_ready = bus.host_ack_ready;
    cache_wr_ready = bus.cache_wr_ready;
    link_tx_credit = bus.link_tx_credit;
    link_rx_valid = bus.link_rx_valid;
    link_rx_msg = bus.link_rx_msg;
    replay_ready = bus.replay_ready;
    s_axi_awvalid = bus.s_axi_awvalid;
    s_axi_awaddr = bus.s_axi_awaddr;
    s_axi_wvalid = bus.s_axi_wvalid;
    s_axi_wdata = bus.s_axi_wdata;
    s_axi_wstrb = bus.s_axi_wstrb;
    s_axi_bready = bus.s_axi_bready;
    s_axi_arvalid = bus.s_axi_arvalid;
    s_axi_araddr = bus.s_axi_araddr;
    s_axi_rready = bus.s_axi_rready;
    pass_in = bus.pass_in;
  end

endmodule
