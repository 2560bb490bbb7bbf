// AXI4-Lite register slave. The AXI side runs on aclk and takes one access at
// a time, a write before a read when both wait. It hands the access to the
// core side as a request held for exactly one aclk cycle, and the core side
// performs it on the one clk edge in that cycle that lines up with an aclk
// rising edge, found from an aclk toggle flop sampled on clk. The response
// returns to the AXI side on the following aclk edge.

module mce_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        aclk,
  input  logic        axi_rst,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // no register holds more than 11 writable bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // control
  input  logic        core_ready,
  input  logic [7:0]  epoch,
  output logic        intake_enable,
  output logic        retire_cmd_valid,
  output logic [10:0] retire_cmd_count,
  input  logic        retire_refused,
  output logic        replay_command,
  output logic [5:0]  owt_select,
  input  logic [31:0] owt_info,

  // status
  input  logic [10:0] peer_log_count,
  input  logic        link_up,
  input  logic [6:0]  open_count,
  input  logic        table_full,
  input  logic [10:0] log_count,
  input  logic        replay_active,
  input  logic [10:0] replayed,

  // events
  input  logic        guard_error,
  input  logic        reftag_error,
  input  logic        ack_drop,
  input  logic        write_aborted,
  input  logic        log_drop,
  input  logic        retire_error,
  input  logic        peer_reset,
  input  logic        replay_done
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_RETIRE = 12'h014;
  localparam logic [11:0] ADDR_GUARD_ERRORS = 12'h020;
  localparam logic [11:0] ADDR_REFTAG_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_ACK_DROPS = 12'h028;
  localparam logic [11:0] ADDR_LOG_DROPS = 12'h02C;
  localparam logic [11:0] ADDR_RETIRE_ERRORS = 12'h030;
  localparam logic [11:0] ADDR_ABORTS = 12'h034;
  localparam logic [11:0] ADDR_PEER_LOG_COUNT = 12'h040;
  localparam logic [11:0] ADDR_LOG_COUNT = 12'h044;
  localparam logic [11:0] ADDR_OPEN_WRITES = 12'h048;
  localparam logic [11:0] ADDR_EPOCH = 12'h04C;
  localparam logic [11:0] ADDR_REPLAYED = 12'h050;
  localparam logic [11:0] ADDR_OWT_SELECT = 12'h060;
  localparam logic [11:0] ADDR_OWT_ENTRY = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h4D434531;

  // AXI side, on aclk

  // Port registers
  logic        aw_valid;
  logic [11:0] aw_addr;
  logic        w_valid;
  logic [10:0] w_data;
  logic [1:0]  w_strb;
  logic        ar_valid;
  logic [11:0] ar_addr;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axi_awvalid;
      w_valid <= s_axi_wvalid;
      ar_valid <= s_axi_arvalid;
    end
  end

  always_ff @(posedge aclk) begin
    aw_addr <= s_axi_awaddr;
    w_data <= s_axi_wdata[10:0];
    w_strb <= s_axi_wstrb[1:0];
    ar_addr <= s_axi_araddr;
  end

  // Access sequence
  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_POST,
    AXI_ISSUE,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t  axi_state;
  logic        core_open;
  logic        write_waits;
  logic        read_waits;
  logic        accept_idle;
  logic        handshake;
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [10:0] request_data;
  logic [1:0]  request_strb;
  logic        response_set;
  logic [31:0] response_data;
  logic [1:0]  response_code;

  assign write_waits = aw_valid && w_valid && !s_axi_bvalid;
  assign read_waits = ar_valid && !s_axi_rvalid;

  // The valids as sampled at the edge that ended the accept cycle. A master drops them only in its own
  // reset, and then no transfer took place, so the access is dropped.
  assign handshake = request_write ? (aw_valid & w_valid) : ar_valid;

  // Accept. The core reset comes straight from the pins, so an access is refused from the clk edge that
  // first samples rst_n low, also when that edge is an aclk edge and core_open still holds its old value.
  // The reset must reach the decision in one flop only: awready and wready share one, and the kind of
  // access holds the other ready low, so the readies and the access sequence follow from one sample.
  assign accept_idle = (axi_state == AXI_IDLE) && !s_axi_awready && !s_axi_arready;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= accept_idle && core_open && !rst && write_waits;
      s_axi_arready <= accept_idle && core_open && !rst && read_waits && !write_waits;
    end
  end

  assign s_axi_wready = s_axi_awready;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      axi_state <= AXI_IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          if (s_axi_awready || s_axi_arready) begin
            axi_state <= AXI_POST;
            request_write <= s_axi_awready;
          end
        end
        AXI_POST: begin
          if (handshake) begin
            axi_state <= AXI_ISSUE;
            request <= 1'b1;
          end else begin
            axi_state <= AXI_IDLE;
          end
        end
        AXI_ISSUE: begin
          axi_state <= AXI_RESPOND;
          request <= 1'b0;
        end
        default: begin
          axi_state <= AXI_IDLE;
        end
      endcase
    end
  end

  // The address is decoded here on aclk, so the core side sees one flag per
  // register it changes.
  logic [11:0] post_addr;
  logic        request_control;
  logic        request_events;
  logic        request_command;
  logic        request_retire;
  logic        request_owt_select;
  logic [5:0]  request_clear;

  assign post_addr = request_write ? aw_addr : ar_addr;

  always_ff @(posedge aclk) begin
    if (axi_state == AXI_POST) begin
      request_addr <= post_addr;
      request_data <= w_data;
      request_strb <= w_strb;
      request_control <= request_write && (post_addr == ADDR_CONTROL);
      request_events <= request_write && (post_addr == ADDR_EVENTS);
      request_command <= request_write && (post_addr == ADDR_COMMAND);
      request_retire <= request_write && (post_addr == ADDR_RETIRE);
      request_owt_select <= request_write && (post_addr == ADDR_OWT_SELECT);
      request_clear[0] <= !request_write && (post_addr == ADDR_GUARD_ERRORS);
      request_clear[1] <= !request_write && (post_addr == ADDR_REFTAG_ERRORS);
      request_clear[2] <= !request_write && (post_addr == ADDR_ACK_DROPS);
      request_clear[3] <= !request_write && (post_addr == ADDR_LOG_DROPS);
      request_clear[4] <= !request_write && (post_addr == ADDR_RETIRE_ERRORS);
      request_clear[5] <= !request_write && (post_addr == ADDR_ABORTS);
    end
  end

  assign response_set = axi_state == AXI_RESPOND;

  // Response channels. The ready pins reach only the valid flops.
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= (s_axi_bvalid && !s_axi_bready) || (response_set && request_write);
      s_axi_rvalid <= (s_axi_rvalid && !s_axi_rready) || (response_set && !request_write);
    end
  end

  // The response codes have a reset so that they are never unknown at the port.
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else begin
      if (response_set && request_write) begin
        s_axi_bresp <= response_code;
      end
      if (response_set && !request_write) begin
        s_axi_rresp <= response_code;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (response_set && !request_write) begin
      s_axi_rdata <= response_data;
    end
  end

  // Phase toggle
  logic aclk_toggle;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  // Core side, on clk

  // Phase, high in the clk cycle that ends on an aclk rising edge
  logic toggle_seen;
  logic edge_aligned;
  logic act;

  // The phase is formed a cycle early, from the toggle and its first sample,
  // so that it comes straight from a flop.
  always_ff @(posedge clk) begin
    toggle_seen <= aclk_toggle;
    edge_aligned <= aclk_toggle ^ toggle_seen;
  end

  assign act = request && edge_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_ready;
    end
  end

  // Decode
  logic        mapped;
  logic [10:0] write_value;

  always_comb begin
    case (request_addr)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_EVENTS, ADDR_COMMAND, ADDR_RETIRE,
      ADDR_GUARD_ERRORS, ADDR_REFTAG_ERRORS, ADDR_ACK_DROPS, ADDR_LOG_DROPS,
      ADDR_RETIRE_ERRORS, ADDR_ABORTS, ADDR_PEER_LOG_COUNT, ADDR_LOG_COUNT,
      ADDR_OPEN_WRITES, ADDR_EPOCH, ADDR_REPLAYED, ADDR_OWT_SELECT, ADDR_OWT_ENTRY: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign write_value = request_data & {{3{request_strb[1]}}, {8{request_strb[0]}}};

  // Control registers
  logic [1:0] events;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_enable <= 1'b1;
      owt_select <= '0;
      events <= '0;
      replay_command <= 1'b0;
      retire_cmd_valid <= 1'b0;
    end else begin
      if (act && request_control && request_strb[0]) begin
        intake_enable <= request_data[0];
      end
      if (act && request_owt_select && request_strb[0]) begin
        owt_select <= request_data[5:0];
      end
      if (act && request_events) begin
        events <= (events & ~write_value[1:0]) | {replay_done, peer_reset};
      end else begin
        events <= events | {replay_done, peer_reset};
      end
      replay_command <= act && request_command && write_value[0];
      retire_cmd_valid <= act && request_retire && (request_strb != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (act && request_retire) begin
      retire_cmd_count <= write_value[10:0];
    end
  end

  // Error counters, saturating, cleared by a read
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_step;

  // The event pulses are registered here first, so the counts lag by a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_step <= '0;
    end else begin
      counter_step[0] <= {1'b0, guard_error};
      counter_step[1] <= {1'b0, reftag_error};
      counter_step[2] <= {1'b0, ack_drop};
      counter_step[3] <= {1'b0, log_drop};
      counter_step[4] <= {retire_error && retire_refused, retire_error != retire_refused};
      counter_step[5] <= {1'b0, write_aborted};
    end
  end

  // The step is added to the low four bits alone and their carry picks the
  // upper bits, incremented beside it, and the clear picks at the end, so
  // neither the access nor the step waits for a long carry chain.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [4:0]  low_sum;
    logic [12:0] high_plus_one;
    logic [11:0] high_sum;
    logic        full;

    assign low_sum = {1'b0, counter[i][3:0]} + {3'd0, counter_step[i]};
    assign high_plus_one = {1'b0, counter[i][15:4]} + 13'd1;
    assign high_sum = low_sum[4] ? high_plus_one[11:0] : counter[i][15:4];
    assign full = low_sum[4] && high_plus_one[12];

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (act && request_clear[i]) begin
        counter[i] <= {14'd0, counter_step[i]};
      end else if (full) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= {high_sum, low_sum[3:0]};
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, intake_enable};
      ADDR_STATUS: read_value = {28'd0, table_full, replay_active, link_up, core_ready};
      ADDR_EVENTS: read_value = {30'd0, events};
      ADDR_GUARD_ERRORS: read_value = {16'd0, counter[0]};
      ADDR_REFTAG_ERRORS: read_value = {16'd0, counter[1]};
      ADDR_ACK_DROPS: read_value = {16'd0, counter[2]};
      ADDR_LOG_DROPS: read_value = {16'd0, counter[3]};
      ADDR_RETIRE_ERRORS: read_value = {16'd0, counter[4]};
      ADDR_ABORTS: read_value = {16'd0, counter[5]};
      ADDR_PEER_LOG_COUNT: read_value = {21'd0, peer_log_count};
      ADDR_LOG_COUNT: read_value = {21'd0, log_count};
      ADDR_OPEN_WRITES: read_value = {25'd0, open_count};
      ADDR_EPOCH: read_value = {24'd0, epoch};
      ADDR_REPLAYED: read_value = {21'd0, replayed};
      ADDR_OWT_SELECT: read_value = {26'd0, owt_select};
      ADDR_OWT_ENTRY: read_value = owt_info;
      default: read_value = 32'd0;
    endcase
  end

  // The AXI side picks these up on the aclk edge after the access.
  always_ff @(posedge clk) begin
    if (act) begin
      response_data <= request_write ? 32'd0 : read_value;
      response_code <= mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
