# Hold repair of one test mode on the routed wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] routed_repair.tcl]
read_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set mode [file rootname [file tail $::env(TEST_SDC)]]
set routed_spef $::env(RESULTS_DIR)/5_2_route_$mode.spef
read_routed_parasitics $routed_spef
lassign [routed_slack before] setup_slack hold_slack
# As after detailed routing, hold is repaired only up to zero, so that no
# endpoint that meets hold narrowly is padded.
if {$hold_slack < 0} {
    set masters [cell_masters]
    global_route -start_incremental
    repair_timing -hold -hold_margin -0.001 -setup_margin 0 -verbose
    route_changed_cells $masters $::env(REPORTS_DIR)/5_route_${mode}_drc.rpt
    read_routed_parasitics $routed_spef
    routed_slack after
} else {
    puts "Routed hold repair in $mode: nothing to repair"
}
write_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_OUT)
