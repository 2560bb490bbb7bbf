// Clocks and resets for the whole block. In functional mode each group clock
// is clk, or aclk for the AXI group. In scan_mode it is scan_clk, staggered by
// g delay steps for group g while shifting and undelayed in capture. Resets are
// synchronized here and leave as active-high levels that every unit uses as a
// synchronous reset, together with the epoch, core_ready and the synchronized
// failover start.

// Ten HB4 cells make a stagger step. Review finding L5: with seven, on-chip
// variation taken against the step (early on the later group's clock, late on
// the earlier group's) left 175 ps between groups 0 and 1 at the fast corner
// of the routed layout, under the 250 ps that the specification asks. Each
// cell adds about 42 ps to that step at FF.
module mce_clk_rst #(
  parameter int STEP_CELLS = 10,
  parameter int SKEW_CELLS = 2
) (
  input  logic       clk,
  input  logic       aclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       por_n,
  input  logic       aresetn,
  input  logic       failover_req,
  input  logic       local_sb_ready,
  input  logic       peer_sb_ready,
  input  logic       link_reset_taken,
  output logic [3:0] core_clk,
  output logic       axi_clk,
  output logic       core_rst,
  output logic       axi_rst,
  output logic       core_ready,
  output logic [7:0] epoch,
  output logic       failover_start
);

  // Stagger steps
  logic [3:0] step_clk;
  logic [3:0] step_clk_late;
  logic       scan_clk_late;
  logic [3:0] select_hold;
  logic [3:0] stagger_select;
  logic [3:0] test_clk;

  assign step_clk[0] = scan_clk;

  for (genvar g = 1; g < 4; g++) begin : g_step
    mce_delay_line #(
      .CELLS(STEP_CELLS)
    ) u_step (
      .clk_in(step_clk[g-1]),
      .clk_out(step_clk[g])
    );
  end

  // The mux inputs run a little behind the latch enables, so a select that
  // slips through just before the latch closes still settles before either
  // clock edge reaches the mux.
  mce_delay_line #(
    .CELLS(SKEW_CELLS)
  ) u_late_scan (
    .clk_in(scan_clk),
    .clk_out(scan_clk_late)
  );

  assign step_clk_late[0] = scan_clk_late;

  for (genvar g = 1; g < 4; g++) begin : g_late
    mce_delay_line #(
      .CELLS(SKEW_CELLS)
    ) u_late (
      .clk_in(step_clk[g]),
      .clk_out(step_clk_late[g])
    );
  end

  // Group clocks
  for (genvar g = 0; g < 4; g++) begin : g_group
    // select latch open only while every input of the group's mux is low
    (* keep, dont_touch = "true" *)
    OR4x2_ASAP7_75t_R u_hold (
      .A(scan_clk),
      .B(scan_clk_late),
      .C(step_clk[g]),
      .D(step_clk_late[g]),
      .Y(select_hold[g])
    );

    (* keep, dont_touch = "true" *)
    DLLx1_ASAP7_75t_R u_select (
      .CLK(select_hold[g]),
      .D(scan_en),
      .Q(stagger_select[g])
    );

    mce_clk_mux u_stagger_mux (
      .clk0(scan_clk_late),
      .clk1(step_clk_late[g]),
      .select(stagger_select[g]),
      .clk_out(test_clk[g])
    );

    mce_clk_mux u_mode_mux (
      .clk0(clk),
      .clk1(test_clk[g]),
      .select(scan_mode),
      .clk_out(core_clk[g])
    );
  end

  mce_clk_mux u_axi_mode_mux (
    .clk0(aclk),
    .clk1(test_clk[0]),
    .select(scan_mode),
    .clk_out(axi_clk)
  );

  // Reset synchronizers
  logic rst_n_sync;
  logic por_n_sync;
  logic aresetn_sync;
  logic por_n_axi_sync;
  logic core_rst_reg;
  logic por_rst_reg;
  logic axi_rst_reg;
  logic por_rst;

  mce_sync u_rst_sync (
    .clk(core_clk[0]),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_sync)
  );

  mce_sync u_por_sync (
    .clk(core_clk[0]),
    .rst(1'b0),
    .d(por_n),
    .q(por_n_sync)
  );

  mce_sync u_aresetn_sync (
    .clk(axi_clk),
    .rst(1'b0),
    .d(aresetn),
    .q(aresetn_sync)
  );

  mce_sync u_por_axi_sync (
    .clk(axi_clk),
    .rst(1'b0),
    .d(por_n),
    .q(por_n_axi_sync)
  );

  always_ff @(posedge core_clk[0]) begin
    core_rst_reg <= ~rst_n_sync | ~por_n_sync;
    por_rst_reg <= ~por_n_sync;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_reg <= ~aresetn_sync | ~por_n_axi_sync;
  end

  // The core and power-on pins assert their resets at once and the
  // synchronizers release them, so every register that a reset selects is
  // known from the first edge after power-up while the synchronizers still
  // hold x. aresetn alone takes the synchronized way in, because an AXI access
  // handed over just before it must still reach the core. In scan_mode the
  // pins alone drive the resets, so the tester controls them.
  assign core_rst = ~(rst_n & por_n) | (~scan_mode & core_rst_reg);
  assign por_rst = ~por_n | (~scan_mode & por_rst_reg);
  assign axi_rst = ~por_n | (scan_mode ? ~aresetn : axi_rst_reg);

  // Epoch, one step at the end of each core reset and one per LINK_RESET taken
  // from the peer. The end is taken from the synchronized reset register, which
  // alone releases the core reset, because the pins would reach the epoch's
  // flops, which they do not reset, unsynchronized.
  logic core_rst_prev;

  always_ff @(posedge core_clk[0]) begin
    if (por_rst) begin
      core_rst_prev <= 1'b1;
    end else begin
      core_rst_prev <= core_rst_reg;
    end
  end

  always_ff @(posedge core_clk[0]) begin
    if (por_rst) begin
      epoch <= '0;
    end else if ((core_rst_prev && !core_rst_reg) || link_reset_taken) begin
      epoch <= epoch + 8'd1;
    end
  end

  // Ready after the scoreboard clear
  always_ff @(posedge core_clk[0]) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else if (local_sb_ready && peer_sb_ready) begin
      core_ready <= 1'b1;
    end
  end

  // Failover start
  logic failover_sync;
  logic failover_prev;

  mce_sync u_failover_sync (
    .clk(core_clk[0]),
    .rst(1'b0),
    .d(failover_req),
    .q(failover_sync)
  );

  // A level already high when the reset ends is not an edge.
  always_ff @(posedge core_clk[0]) begin
    failover_prev <= failover_sync;
    if (core_rst) begin
      failover_start <= 1'b0;
    end else begin
      failover_start <= failover_sync && !failover_prev;
    end
  end

  // checks
  // por_n rising must find the AXI reset still held by its register, so that only the synchronizer ends it.
  a_axi_release_synchronized: assert property (@(posedge por_n)
    (scan_mode !== 1'b0) || (axi_rst_reg === 1'b1));

endmodule
