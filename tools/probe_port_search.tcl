# Time of one path search from a single input port, as the sign-off timing
# audit makes it for every input bit of the block (run 26).
#
# Runs in openroad (the sign-off command's timer) or in laypnr (the flow's):
#   ODB_IN=... SPEF_IN=... SDC_IN=constraints/shift.sdc openroad -no_splash -no_init -threads 1 -exit tools/probe_port_search.tcl
# Each tool reads only a database that it wrote itself: openroad the layout
# that a sign-off run exports (build/signoff/NAME/layout/final.odb), laypnr
# the flow's 6_final.odb, which holds the same layout. The session is set up
# as the audit sets up its own: slow corner, propagated clocks, on-chip
# variation, recovery, removal and clock-gating checks. PORT_INDICES picks
# ports from [get_ports *]; the search is from an input and to an output, as
# in the audit (outputs since run 39).

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
# laypnr has none of these three commands; in openroad they did not change
# the time of a search (run 26).
foreach command {
    {sta::set_analysis_type_cmd on_chip_variation}
    {sta::set_recovery_removal_checks_enabled 1}
    {sta::set_gated_clk_checks_enabled 1}
} {
    if {[info commands [lindex $command 0]] ne ""} { {*}$command } else { puts "NOTE no [lindex $command 0] in this tool" }
}
read_spef $::env(SPEF_IN)
sta::worst_slack_cmd max

set indices [expr {[info exists ::env(PORT_INDICES)] ? $::env(PORT_INDICES) : {100 700 1500 2200 3000}}]
set all [get_ports *]
foreach at $indices {
    set port [lindex $all $at]
    set name [get_full_name $port]
    # The audit searches from an input and to an output.
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set t0 [clock milliseconds]
    set paths [find_timing_paths -path_delay min_max $option $port]
    puts "PROBE $name $option [llength $paths] paths [expr {[clock milliseconds] - $t0}] ms"
    flush stdout
}
puts "PROBE END"
