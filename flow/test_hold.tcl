# Shift hold repair on the clock-tree database, against the shift constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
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

# Shift paths cross the stagger groups and the lockup latches, which the
# functional constraints never time. Setup in shift has microseconds to
# spare, so only hold is repaired.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
puts "Shift hold repair: [expr {[hold_buffers] - $before}] buffers added, [hold_buffers] in all"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
