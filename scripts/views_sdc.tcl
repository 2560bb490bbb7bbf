# Self-contained SDC of one mode, with the port budgets resolved on the routed tree

# One corner serves: the budgets name a reference register pin, which no corner changes.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB_IN)
read_spef $::env(SPEF_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 3 $::env(SDC_OUT)
}
