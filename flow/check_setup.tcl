# Constraint completeness of one mode on the routed design, one corner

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

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(SDC_IN)]]
puts "Setup check of mode $mode at corner $corner"
check_setup -verbose
puts "End of setup check of mode $mode at corner $corner"
