# Setup and hold of a saved stage at one corner and mode

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [dict get {slow SS fast FF} $::env(CORNER_ROLE)]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB_IN)

# Routed stages are timed on their extracted parasitics with the built tree,
# and the port budgets then follow the tree as in the flow.
if {[info exists ::env(SPEF_IN)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_IN)
    read_spef $::env(SPEF_IN)
    set_propagated_clock [all_clocks]
    set parasitics "extracted ([file tail $::env(SPEF_IN)]), propagated clocks"
} else {
    read_sdc $::env(SDC_IN)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

# check_slack.py reads this header and the end line for both stages.
set mode [file rootname [file tail $::env(SDC_IN)]]
puts "Placed timing of mode $mode at corner $corner"
puts "Database [file tail $::env(ODB_IN)], parasitics $parasitics"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Failing endpoints by unit: the first part of the register's name
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split [string map {\\ ""} $pin] "./"] 0]
    dict incr units $unit
}
puts "Failing setup endpoints by unit:"
dict for {unit count} $units { puts [format "  %-16s %6d" $unit $count] }
puts "End of placed timing of mode $mode at corner $corner"
