# Hold repair on the clock-tree database, against the constraints of one test mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold buffers from the functional repair are named hold<N> too, so the
# count before and after gives this pass's share.
proc hold_buffers {} {
    return [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^hold\d+$}]]
}
set before [hold_buffers]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Shift paths cross the stagger groups and the lockup latches, and capture
# clocks the groups from the test clock's own entry at each mode mux. The
# functional constraints time neither. Setup in the test modes has
# microseconds to spare, so only hold is repaired.
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
puts "Hold repair in [file rootname [file tail $::env(TEST_SDC)]]: [expr {[hold_buffers] - $before}] buffers added, [hold_buffers] in all"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_OUT)
