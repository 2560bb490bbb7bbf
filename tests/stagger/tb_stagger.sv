// Testbench of the shift stagger in mce_clk_rst or its routed cone, with the kit cells annotated from an SDF file
`timescale 1ns/1ps

module tb_stagger #(
  parameter int SKEW_CELLS = 2
);

  localparam real PERIOD = 10.0;
  localparam real HIGH = 5.0;
  localparam real STOP = 3 * PERIOD;
  localparam real STOPPED_LOW = PERIOD - HIGH + STOP;
  localparam real MIN_HIGH = 4.0;
  // The shortest low comes once, where a delayed group goes back to the
  // undelayed clock: the high phase less that group's lag, 1.7 ns for group 3
  // at SS with ten-cell steps. 1 ns is still many times the flops' and
  // latches' minimum pulse width (about 56 ps at SS).
  localparam real MIN_LOW = 1.0;
  localparam real GUARD = 0.3;
  localparam int GROUPS = 5;

  logic       clk = 1'b0;
  logic       aclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic [3:0] core_clk;
  logic       axi_clk;
  logic       core_rst;
  logic       axi_rst;
  logic       core_ready;
  logic [7:0] epoch;
  logic       failover_start;

`ifdef STAGGER_ROUTED
  // cone of the routed design, from the ports to the group clocks
  mce_stagger_cone u_dut (
    .clk(clk),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .axi_clk(axi_clk)
  );
`else
  mce_clk_rst #(
    .SKEW_CELLS(SKEW_CELLS)
  ) u_dut (
    .clk(clk),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(1'b0),
    .por_n(1'b0),
    .aresetn(1'b0),
    .failover_req(1'b0),
    .local_sb_ready(1'b1),
    .peer_sb_ready(1'b1),
    .link_reset_taken(1'b0),
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .core_ready(core_ready),
    .epoch(epoch),
    .failover_start(failover_start)
  );
`endif

  // Edge records
  logic [GROUPS-1:0] group_clk;
  real               rise_time[GROUPS][$];
  real               fall_time[GROUPS][$];
  real               scan_rise[$];
  real               scenario_start;

  assign group_clk = {axi_clk, core_clk};

  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(group_clk[g]) begin
      if (group_clk[g] === 1'b1) begin
        rise_time[g].push_back($realtime);
      end else if (group_clk[g] === 1'b0) begin
        fall_time[g].push_back($realtime);
      end else if ($realtime > 1.0) begin
        $error("group %0d clock unknown at %0.3f ns", g, $realtime);
      end
    end
  end

  always @(posedge scan_clk) begin
    scan_rise.push_back($realtime);
  end

  // Results
  int  scenarios = 0;
  int  failures = 0;
  int  either_mode = 0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real step_min[1:3];
  real step_max[1:3];
  real capture_offset[GROUPS] = '{default: 0.0};
  bit  trace_modes;

  // One line a scenario with +trace_modes: the staggered groups (3 to 1) of
  // every pulse, for the scan_en window.
  task automatic trace(string name, real switch_time, string masks, bit failed);
    string rises;
    if (!trace_modes) return;
    rises = "";
    foreach (scan_rise[k]) rises = {rises, $sformatf("%s%0.3f", k ? "," : "", scan_rise[k])};
    $display("MODES %0.3f %0.3f %0.3f %s %s %s %s", switch_time, scenario_start, $realtime, rises,
             masks == "" ? "-" : masks, failed ? "failed" : "clean", name);
  endtask

  task automatic clear_records();
    for (int g = 0; g < GROUPS; g++) begin
      rise_time[g].delete();
      fall_time[g].delete();
    end
    scan_rise.delete();
    scenario_start = $realtime;
  endtask

  task automatic pulse();
    scan_clk = 1'b1;
    #(HIGH);
    scan_clk = 1'b0;
    #(PERIOD - HIGH);
  endtask

  // Pulse counts, widths, and the mode of each pulse against the scan_en change
  task automatic check(string name, real switch_time, bit new_mode);
    int pulses;
    bit failed;
    string masks;
    failed = 1'b0;
    masks = "";
    pulses = scan_rise.size();
    scenarios++;

    for (int g = 0; g < GROUPS; g++) begin
      if (rise_time[g].size() != pulses || fall_time[g].size() != pulses) begin
        $error("%s: group %0d has %0d rising and %0d falling edges for %0d scan_clk pulses",
               name, g, rise_time[g].size(), fall_time[g].size(), pulses);
        failed = 1'b1;
        continue;
      end
      for (int k = 0; k < pulses; k++) begin
        real high;
        high = fall_time[g][k] - rise_time[g][k];
        if (high < min_high) min_high = high;
        if (high < MIN_HIGH) begin
          $error("%s: group %0d pulse %0d is %0.3f ns wide", name, g, k, high);
          failed = 1'b1;
        end
        if (k > 0) begin
          real low;
          low = rise_time[g][k] - fall_time[g][k-1];
          if (low < min_low) min_low = low;
          if (low < MIN_LOW) begin
            $error("%s: group %0d low time before pulse %0d is %0.3f ns", name, g, k, low);
            failed = 1'b1;
          end
        end
      end
    end
    if (failed) begin
      failures++;
      trace(name, switch_time, masks, failed);
      return;
    end

    // A pulse that starts within GUARD of the scan_en change may take either mode.
    for (int k = 0; k < pulses; k++) begin
      bit known;
      bit expected;
      bit all_delayed;
      known = 1'b1;
      expected = 1'b0;
      all_delayed = 1'b1;
      if (switch_time < scan_rise[k] - GUARD) begin
        expected = new_mode;
      end else if (switch_time > scan_rise[k] + GUARD) begin
        expected = !new_mode;
      end else begin
        known = 1'b0;
        either_mode++;
      end
      masks = {masks, k ? "," : ""};
      for (int g = 3; g > 0; g--) begin
        real offset;
        bit  delayed;
        offset = rise_time[g][k] - rise_time[0][k] - capture_offset[g];
        delayed = offset > 0.1 * g;
        masks = {masks, delayed ? "1" : "0"};
        all_delayed &= delayed;
        if (!delayed && (offset > 0.05 || offset < -0.05)) begin
          $error("%s: group %0d pulse %0d is %0.3f ns off group 0 without stagger", name, g, k, offset);
          failed = 1'b1;
        end
        if (known && delayed != expected) begin
          $error("%s: group %0d pulse %0d is %s, scan_en was %0d from %0.3f ns (pulse at %0.3f ns)",
                 name, g, k, delayed ? "staggered" : "unstaggered", new_mode, switch_time, scan_rise[k]);
          failed = 1'b1;
        end
      end
      if (all_delayed) begin
        for (int g = 1; g < 4; g++) begin
          real step;
          step = rise_time[g][k] - capture_offset[g] - rise_time[g-1][k] + capture_offset[g-1];
          if (step < step_min[g]) step_min[g] = step;
          if (step > step_max[g]) step_max[g] = step;
        end
      end
      if (rise_time[4][k] - rise_time[0][k] - capture_offset[4] > 0.05
          || rise_time[0][k] - rise_time[4][k] + capture_offset[4] > 0.05) begin
        $error("%s: aclk group pulse %0d at %0.3f ns, group 0 at %0.3f ns",
               name, k, rise_time[4][k], rise_time[0][k]);
        failed = 1'b1;
      end
    end
    if (failed) failures++;
    trace(name, switch_time, masks, failed);
  endtask

  // Free-running clock, scan_en changes phase ns after the third rising edge
  task automatic running(bit old_mode, real phase);
    real switch_time;
    scan_en = old_mode;
    #(3 * PERIOD);
    clear_records();
    switch_time = $realtime + 2 * PERIOD + phase;
    fork
      repeat (6) pulse();
      begin
        #(2 * PERIOD + phase);
        scan_en = !old_mode;
      end
    join
    #(3 * PERIOD);
    check($sformatf("running %0d->%0d at %0.3f", old_mode, !old_mode, phase), switch_time, !old_mode);
  endtask

  // Clock stopped low for STOP ns after the third pulse, scan_en changes
  // phase ns after that pulse's falling edge
  task automatic stopped(bit old_mode, real phase);
    real switch_time;
    scan_en = old_mode;
    #(3 * PERIOD);
    clear_records();
    switch_time = $realtime + 2 * PERIOD + HIGH + phase;
    fork
      begin
        repeat (3) pulse();
        #(STOP);
        repeat (3) pulse();
      end
      begin
        #(2 * PERIOD + HIGH + phase);
        scan_en = !old_mode;
      end
    join
    #(3 * PERIOD);
    check($sformatf("stopped %0d->%0d at %0.3f", old_mode, !old_mode, phase), switch_time, !old_mode);
  endtask

  string sdf_file;
  real   step_running;
  real   step_stopped;
  real   step_fine;

  initial begin
    for (int g = 1; g < 4; g++) begin
      step_min[g] = 1.0e9;
      step_max[g] = 0.0;
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "no +sdf=FILE given");
    $sdf_annotate(sdf_file, u_dut);
    if (!$value$plusargs("step_running=%f", step_running)) step_running = 0.025;
    if (!$value$plusargs("step_stopped=%f", step_stopped)) step_stopped = 0.25;
    if (!$value$plusargs("step_fine=%f", step_fine)) step_fine = 0.002;
    trace_modes = $test$plusargs("trace_modes");

`ifdef BYPASS_SELECT_LATCH
    // Fault for the test of this bench: the selects follow scan_en directly.
    // The routed cone has no select bus, so its latches are held open.
`ifdef STAGGER_ROUTED
    force u_dut.\u_clk_rst.g_group[0].u_select .CLK = 1'b0;
    force u_dut.\u_clk_rst.g_group[1].u_select .CLK = 1'b0;
    force u_dut.\u_clk_rst.g_group[2].u_select .CLK = 1'b0;
    force u_dut.\u_clk_rst.g_group[3].u_select .CLK = 1'b0;
`else
    force u_dut.stagger_select = {4{scan_en}};
`endif
`endif

    #(5 * PERIOD);
`ifdef STAGGER_ROUTED
    // The routed cone balances the trees below the group clocks with delay
    // buffers ahead of the mode muxes, so every offset and step is taken
    // against the group's own offset in capture.
    scan_en = 1'b0;
    #(3 * PERIOD);
    clear_records();
    repeat (2) pulse();
    for (int g = 1; g < GROUPS; g++) begin
      if (rise_time[g].size() != 2 || rise_time[0].size() != 2) $fatal(1, "group %0d has no capture pulses", g);
      capture_offset[g] = rise_time[g][1] - rise_time[0][1];
      $display("RESULT capture_offset %0d ns %0.3f", g, capture_offset[g]);
    end
`endif
    for (int direction = 0; direction < 2; direction++) begin
      // whole period and whole stop
      for (real phase = 0.0; phase < PERIOD; phase += step_running) begin
        running(direction[0], phase);
      end
      for (real phase = 0.0; phase < STOPPED_LOW; phase += step_stopped) begin
        stopped(direction[0], phase);
      end

      // near the rising edge, where the latches close, and after the falling
      // edge until every group clock and its late copy are low again
      for (real phase = -0.5; phase < 0.5; phase += step_fine) begin
        running(direction[0], phase);
      end
      for (real phase = HIGH - 0.5; phase < HIGH + 2.5; phase += step_fine) begin
        running(direction[0], phase);
      end
      for (real phase = 0.0; phase < 2.5; phase += step_fine) begin
        stopped(direction[0], phase);
      end
      for (real phase = STOPPED_LOW - 0.5; phase < STOPPED_LOW + 0.5; phase += step_fine) begin
        stopped(direction[0], phase);
      end
    end

    $display("RESULT scenarios %0d failures %0d either_mode %0d", scenarios, failures, either_mode);
    $display("RESULT min_high_ns %0.3f min_low_ns %0.3f", min_high, min_low);
    for (int g = 1; g < 4; g++) begin
      $display("RESULT step %0d ns %0.3f %0.3f", g, step_min[g], step_max[g]);
    end
    $display("RESULT end");
    $finish;
  end

endmodule
