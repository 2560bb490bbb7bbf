# Liberty view of a saved stage at one corner

# Only this corner's libraries are loaded: with several corners in one
# session, the model takes the slow corner's clock-to-output at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $files 0]
    }
}

# The SRAMs have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB_IN)

# Built tree and extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name akure_mce_$corner -cell_name akure_mce $::env(LIB_OUT)
