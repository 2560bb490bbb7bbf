# Clock trees of one mode at one corner on the routed design.
#
# Prints, for scripts/check_clocks_report.py to judge:
#   CLOCK name period_ns                     each clock that is not virtual
#   SINK pin clock arrival_ns slew_ns        every register and macro clock pin
#                                            that a clock reaches (late rising
#                                            arrival, worst slew of both edges)
#   PORT_REGISTER pin                        clock pin of a register that ends
#                                            a timed path from an input, or of
#                                            one in the fan-in of an output
#   PORT_DIRECT port count                   register clock pins on a clock
#                                            port's own net (no tree between)
#   END
# The time unit of the SDC is the picosecond; the report is in nanoseconds.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
    utl::error FLW 701 "CORNER must be SS, FF or TT, not $corner."
}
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
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

set mode [file rootname [file tail $::env(SDC_IN)]]
puts "MODE $mode CORNER $corner"

proc ns {ps} { format %.6f [expr {$ps / 1000.0}] }

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    puts "CLOCK [get_full_name $clock] [ns [get_property $clock period]]"
}

foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set arrival [get_property $pin arrival_max_rise]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    foreach clock $clocks {
        puts "SINK [get_full_name $pin] [get_full_name $clock] [ns $arrival] [ns $slew]"
    }
}

# Registers at the ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[$source is_top_level_port]} { lappend clock_ports [get_full_name $source] }
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set found {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} { dict set found [get_full_name $clock_pin] 1 }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$start is_top_level_port]} continue
    if {[llength [get_property $start clocks]]} { dict set found [get_full_name $start] 1 }
}
foreach pin [dict keys $found] { puts "PORT_REGISTER $pin" }

# A clock port that drives registers with no buffer between
set block [ord::get_db_block]
foreach name [lsort -unique $clock_ports] {
    set net [[$block findBTerm $name] getNet]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr count }
    }
    puts "PORT_DIRECT $name $count"
}
puts "END"
