// Netlist case for the four-state check: host_in_ready from one flop, every other control output tied low.
// With UNRESET_FLOP the flop toggles with no reset and never leaves x.
module akure_mce (clk, rst_n, por_n, aclk, aresetn, scan_clk, scan_mode, scan_en, scan_in, scan_out, host_in_valid, host_in_ready, host_in_data, host_in_first, host_in_last, host_in_desc, host_in_pi, host_ack_valid, host_ack_ready, host_ack_tag, host_ack_queue, host_ack_status, cache_wr_valid, cache_wr_ready, cache_wr_addr, cache_wr_data, link_tx_valid, link_tx_data, link_tx_side, link_tx_credit, link_rx_valid, link_rx_msg, link_rx_credit, replay_valid, replay_ready, replay_desc, failover_req, failover_active, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, pass_in, pass_out);
  input clk, rst_n, por_n, aclk, aresetn, scan_clk, scan_mode, scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input host_in_valid;
  output host_in_ready;
  input [511:0] host_in_data;
  input host_in_first, host_in_last;
  input [127:0] host_in_desc;
  input [63:0] host_in_pi;
  output host_ack_valid;
  input host_ack_ready;
  output [15:0] host_ack_tag;
  output [2:0] host_ack_queue;
  output [1:0] host_ack_status;
  output cache_wr_valid;
  input cache_wr_ready;
  output [23:0] cache_wr_addr;
  output [511:0] cache_wr_data;
  output link_tx_valid;
  output [511:0] link_tx_data;
  output [127:0] link_tx_side;
  input link_tx_credit, link_rx_valid;
  input [127:0] link_rx_msg;
  output link_rx_credit;
  output replay_valid;
  input replay_ready;
  output [127:0] replay_desc;
  input failover_req;
  output failover_active;
  input s_axi_awvalid;
  output s_axi_awready;
  input [11:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [11:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input [575:0] pass_in;
  output [575:0] pass_out;

  wire ready_d, ready_qn, reset_n;

`ifdef UNRESET_FLOP
  INVx1_ASAP7_75t_R u_toggle (.A(ready_qn), .Y(ready_d));
`else
  AND2x2_ASAP7_75t_R u_reset (.A(rst_n), .B(por_n), .Y(ready_d));
`endif
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk), .D(ready_d), .QN(ready_qn));
  INVx1_ASAP7_75t_L u_ready_out (.A(ready_qn), .Y(host_in_ready));

  TIELOx1_ASAP7_75t_SL u_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_SL u_tie_1 (.L(scan_out[1]));
  TIELOx1_ASAP7_75t_SL u_tie_2 (.L(scan_out[2]));
  TIELOx1_ASAP7_75t_SL u_tie_3 (.L(scan_out[3]));
  TIELOx1_ASAP7_75t_SL u_tie_4 (.L(scan_out[4]));
  TIELOx1_ASAP7_75t_SL u_tie_5 (.L(scan_out[5]));
  TIELOx1_ASAP7_75t_SL u_tie_6 (.L(scan_out[6]));
  TIELOx1_ASAP7_75t_SL u_tie_7 (.L(scan_out[7]));
  TIELOx1_ASAP7_75t_SL u_tie_8 (.L(scan_out[8]));
  TIELOx1_ASAP7_75t_SL u_tie_9 (.L(scan_out[9]));
  TIELOx1_ASAP7_75t_SL u_tie_10 (.L(scan_out[10]));
  TIELOx1_ASAP7_75t_SL u_tie_11 (.L(scan_out[11]));
  TIELOx1_ASAP7_75t_SL u_tie_12 (.L(scan_out[12]));
  TIELOx1_ASAP7_75t_SL u_tie_13 (.L(scan_out[13]));
  TIELOx1_ASAP7_75t_SL u_tie_14 (.L(scan_out[14]));
  TIELOx1_ASAP7_75t_SL u_tie_15 (.L(scan_out[15]));
  TIELOx1_ASAP7_75t_SL u_tie_16 (.L(host_ack_valid));
  TIELOx1_ASAP7_75t_SL u_tie_17 (.L(host_ack_status[0]));
  TIELOx1_ASAP7_75t_SL u_tie_18 (.L(host_ack_status[1]));
  TIELOx1_ASAP7_75t_SL u_tie_19 (.L(cache_wr_valid));
  TIELOx1_ASAP7_75t_SL u_tie_20 (.L(link_tx_valid));
  TIELOx1_ASAP7_75t_SL u_tie_21 (.L(link_rx_credit));
  TIELOx1_ASAP7_75t_SL u_tie_22 (.L(replay_valid));
  TIELOx1_ASAP7_75t_SL u_tie_23 (.L(failover_active));
  TIELOx1_ASAP7_75t_SL u_tie_24 (.L(s_axi_awready));
  TIELOx1_ASAP7_75t_SL u_tie_25 (.L(s_axi_wready));
  TIELOx1_ASAP7_75t_SL u_tie_26 (.L(s_axi_bvalid));
  TIELOx1_ASAP7_75t_SL u_tie_27 (.L(s_axi_bresp[0]));
  TIELOx1_ASAP7_75t_SL u_tie_28 (.L(s_axi_bresp[1]));
  TIELOx1_ASAP7_75t_SL u_tie_29 (.L(s_axi_arready));
  TIELOx1_ASAP7_75t_SL u_tie_30 (.L(s_axi_rvalid));
  TIELOx1_ASAP7_75t_SL u_tie_31 (.L(s_axi_rresp[0]));
  TIELOx1_ASAP7_75t_SL u_tie_32 (.L(s_axi_rresp[1]));
endmodule
