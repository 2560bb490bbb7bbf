# Akure-MCE scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only, so their own delays get twice the
# derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Test controls
# Shift: every group clock mux passes its test clock and every scan flop
# captures SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The stagger select latches hold the delayed test clock for groups 1 to 3
# while scan_en is high; the latches are transparent only while the clocks
# are low, so the value is taken as fixed for the whole mode.
set_case_analysis 1 [get_pins {u_clk_rst.g_group*.u_select/Q}]

# scan_en holds every scan flop on SI and every clock gate open through its
# test enable. The kit's scan flop also carries setup and hold checks on D
# with no condition, and the clock gate on its enable, which the case analysis
# cannot turn off, so they are disabled: paths between stagger groups are
# then timed only where SI captures them.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]

# Stagger groups
# Groups 1 to 3 get a clock of their own at their mux, so that the checks
# between groups can be named. Group 0 and the AXI group keep scan_clk, and
# the port budgets below follow group 0, which holds every port register.
# scan_clk itself is stopped just past those muxes, or it would reach their
# flops too. Stopping it at the mux output would also hide the delay line from
# the group clock's source latency.
for {set group 1} {$group < 4} {incr group} {
    set group_root [get_pins "u_clk_rst.g_group\\\[$group\\\].u_mode_mux.u_mux/Y"]
    create_generated_clock -name scan_group$group -source [get_ports scan_clk] -divide_by 1 $group_root
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
        [get_pins -of_objects [get_nets -of_objects $group_root] -filter "direction == input"]
}
set_clock_uncertainty -setup 25 [get_clocks scan_group*]
set_clock_uncertainty -hold 8 [get_clocks scan_group*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

proc port_budget {edge ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $::tester_input $inputs
        set_input_delay {*}$edge -min $::tester_hold $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $::tester_output $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

set test_edge [at_mean_arrival scan_clk]

# The tester changes its inputs between 1 ns and 4 ns after a scan clock
# edge, so hold at the port registers counts from 1 ns rather than from the
# edge. It strobes the outputs 4 ns after the edge that launched them, which
# is 6 ns before the next one.
set ::tester_hold 1000
set ::tester_input 4000
set ::tester_output 6000

# Scan chains, south
port_budget $test_edge {scan_in* scan_out*}

# Functional ports, driven and strobed by the tester
port_budget $test_edge {host_in_* host_ack_* pass_in* pass_out* cache_wr_* replay_* failover_active link_tx_* link_rx_* s_axi_*}

# Resets and failover request
# In the test modes the resets bypass their synchronizers and the tester
# drives them, like failover_req, in step with scan_clk.
port_budget $test_edge {rst_n por_n aresetn failover_req}
