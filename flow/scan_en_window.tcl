# Setup and hold of every path from scan_en, with scan_en in its tester window, one mode and corner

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

if {[info exists ::env(SCAN_EN_EARLIEST)]} {
    set ::scan_en_earliest $::env(SCAN_EN_EARLIEST)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_sdc $::env(WINDOW_SDC)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(SDC_IN)]]
puts "scan_en window in mode $mode at corner $corner, earliest change $::scan_en_earliest ps"
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 1

# Worst slack and endpoint count of each check
foreach {check delay} {hold min setup max} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set endpoint ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        puts "scan_en $check endpoints 0"
    } else {
        puts [format "scan_en %s endpoints %d worst %.1f ps at %s" $check [llength $paths] $worst $endpoint]
    }
}
puts "End of scan_en window in mode $mode at corner $corner"
