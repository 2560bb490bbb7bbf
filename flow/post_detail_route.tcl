# After detailed routing: port buffers, then repair of the last functional misses on the routed wires

source [file join [file dirname [info script]] routed_repair.tcl]

# Port buffers
set masters [cell_masters]
global_route -start_incremental
if {[put_back_port_buffers]} {
    route_changed_cells $masters $::env(REPORTS_DIR)/5_route_ports_drc.rpt
} else {
    global_route -end_incremental
}

set routed_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_routed_parasitics $routed_spef
lassign [routed_slack before] setup_slack hold_slack
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "Routed repair: nothing to repair"
    return
}

# With any hold margin at or above zero the resizer also pads every endpoint
# that meets hold narrowly, over a thousand buffers on this block, so hold is
# repaired only when it fails, and only up to zero.
set masters [cell_masters]
global_route -start_incremental
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin -0.001 -verbose
}
route_changed_cells $masters $::env(REPORTS_DIR)/5_route_repair_drc.rpt

read_routed_parasitics $routed_spef
routed_slack after
