# Akure-MCE scan capture mode (ps, fF)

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
# Capture: every group clock mux passes its test clock and every scan flop
# captures D, as in functional mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_en holds every scan flop on D here. The kit's scan flop also carries
# setup and hold checks on SI with no condition, which the case analysis
# cannot turn off, so they are disabled: SI is not captured in this mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# The stagger select latches pass the undelayed test clock to every group
# while scan_en is low, so a capture pulse reaches all groups at once.
set_case_analysis 0 [get_pins {u_clk_rst.g_group*.u_select/Q}]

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
