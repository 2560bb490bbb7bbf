# Read-back of the routed netlist, its SPEF and one mode's SDC at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

set corner $::env(VIEW_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(NETLIST_IN)
link_design akure_mce

# Every cell of the netlist must have a timing view
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set untimed {}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} { lappend untimed $master }
}
if {[llength $untimed]} {
    utl::error FLW 721 "$::env(NETLIST_IN) has cells without Liberty: [lrange $untimed 0 9]"
}
set report [open $::env(REPORT_OUT) w]
puts $report "RESULT timing corner $corner instances [llength [$block getInsts]] nets [llength [$block getNets]]"

set ports [open $::env(PORTS_OUT) w]
foreach port [get_ports *] {
    puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports
puts $report "RESULT timing ports [llength [get_ports *]]"

read_spef $::env(SPEF_IN)
read_sdc $::env(SDC_IN)

proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

# Parasitics
# A driver whose net has no load has no wire either, so it is unannotated
# in any SPEF (unused full-adder outputs and SRAM read bits). The count that
# matters is of drivers with loads.
set counts_read 0
set list ""
set loaded {}
set unresolved {}
foreach line [split [captured {report_parasitic_annotation -report_unannotated}] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set list unannotated
        set unannotated $count
        incr counts_read
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set list partial
        set partial $count
        incr counts_read
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list eq "unannotated"} {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {![llength $driver]} {
            lappend unresolved $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} { lappend loaded $name }
    } elseif {[string trim $line] ne ""} {
        puts $report "RESULT timing note [string trim $line]"
    }
}
if {$counts_read != 2} {
    utl::error FLW 722 "the parasitic annotation report gave [expr {$counts_read ? "one count" : "no count"}], not two"
}
puts $report "RESULT timing annotation unannotated $unannotated with_loads [llength $loaded] partial $partial unresolved [llength $unresolved]"
foreach name [lrange $loaded 0 9] {
    puts $report "RESULT timing unannotated_loaded $name"
}
foreach name [lrange $unresolved 0 9] {
    puts $report "RESULT timing unresolved $name"
}

foreach clock [all_clocks] {
    puts $report "RESULT timing clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# Worst slacks, against those of the database with the source constraints
foreach side {max min} {
    foreach line [split [captured [list report_worst_slack -$side -digits 1]] "\n"] {
        if {[regexp {^worst slack} $line]} {
            puts $report "RESULT timing worst $line"
        } elseif {[string trim $line] ne ""} {
            puts $report "RESULT timing note [string trim $line]"
        }
    }
}
puts $report "RESULT end"
close $report
