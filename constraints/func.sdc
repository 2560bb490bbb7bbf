# Akure-MCE functional mode (ps, fF)

# Clocks
create_clock -name clk -period 851 [get_ports clk]

# The chip's clock generator divides clk by two and aligns the rising edges
# at our pins, so aclk is declared a generated clock on its own port and its
# paths to and from clk are timed as synchronous.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

# scan_clk still clocks the stagger select latches, which hold scan_en (0
# here) and steer only the test side of each clock mux.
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
# Functional mode: the group clock muxes pass clk and aclk, and every scan
# flop captures D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_en holds every scan flop on D here. The kit's scan flop also carries
# setup and hold checks on SI with no condition, which the case analysis
# cannot turn off, so they are disabled: SI is not captured in this mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# The stagger select latches hold scan_en, which is 0 here, so each select
# stays on the undelayed test clock. The timer cannot carry a constant through
# a latch, and would otherwise check the selects against the stagger muxes'
# clock inputs as if they could switch.
set_case_analysis 0 [get_pins {u_clk_rst.g_group*.u_select/Q}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

proc port_budget {edge ports delay} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $delay $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $delay $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# Host intake and host ack, west
port_budget $core_edge {host_in_* host_ack_*} 340

# Pass-through, west in and east out
port_budget $core_edge {pass_in* pass_out*} 300

# Cache write port, east
port_budget $core_edge {cache_wr_*} 380

# Replay descriptors and replay status, east and south, held to the cache port's budget
port_budget $core_edge {replay_* failover_active} 380

# Link transmit and receive, north
port_budget $core_edge {link_tx_* link_rx_*} 465

# AXI4-Lite, south
port_budget $axi_edge {s_axi_*} 850

# Asynchronous inputs
# Each pin reaches the first flop of its own two-flop synchronizer within the
# 600 ps of the interface table, with no hold check.
set async_inputs [get_ports {rst_n por_n aresetn failover_req}]
set first_stages [get_pins {u_clk_rst.u_*_sync.meta*/D}]
set_max_delay -ignore_clock_latency -from $async_inputs -to $first_stages 600
set_false_path -hold -from $async_inputs

# rst_n and por_n also assert the resets at once, through the reset tree into
# the D pin of every flop that the core or power-on reset clears on clk, of
# every flop that the AXI reset clears on aclk (por_n) and of the AXI slave's
# two ready flops, which alone take the core reset on aclk. A reset is held
# low for 16 cycles and is released only by its synchronizer, two edges after
# the pin, so these paths get two core cycles: the pin has settled in the whole
# tree before the synchronized release can end the reset.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n por_n}] 1702

# Scan ports
# The chain inputs and outputs carry no functional data here: scan_en holds
# every flop on D and scan_mode gates each scan output to 0. They keep the
# tester's budget against scan_clk, as in the test modes, so that no port is
# left without a delay.
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 6000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
