# Scan clock arrival at the flops of each stagger group, shift mode, one corner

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

# Clock pins below one tree root
# Every cell is followed through its outputs, but a clock gate only from its
# CLK pin. The walk ends at flops, latches and macros, and the ends other than
# a flop's CLK pin are kept apart by cell and pin.
proc tree_sinks {root_net} {
    set flops {}
    set others {}
    set seen [dict create [$root_net getName] 1]
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(SDF|DFF)} $cell]} {
                if {$pin eq "CLK"} {
                    lappend flops "[$inst getName]/$pin"
                } else {
                    lappend others "$cell/$pin"
                }
                continue
            }
            if {[regexp {^ICG} $cell] && $pin ne "CLK"} {
                lappend others "$cell/$pin"
                continue
            }
            if {![regexp {^ICG} $cell] && ([$master isSequential] || [$master isBlock])} {
                lappend others "$cell/$pin"
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
    dict create flops $flops others $others
}

# Arrivals by group
puts "RESULT corner $corner database $::env(ODB_IN)"
set block [ord::get_db_block]
set group_of {}
set roots {
    0   {u_clk_rst.g_group\[0\].u_mode_mux.u_mux}
    1   {u_clk_rst.g_group\[1\].u_mode_mux.u_mux}
    2   {u_clk_rst.g_group\[2\].u_mode_mux.u_mux}
    3   {u_clk_rst.g_group\[3\].u_mode_mux.u_mux}
    axi {u_clk_rst.u_axi_mode_mux.u_mux}
}
foreach {group mux} $roots {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        utl::error FLW 601 "Clock mux $mux of group $group is not in the database."
    }
    set root [[$inst findITerm Y] getNet]
    if {$root eq "NULL"} {
        utl::error FLW 602 "Clock mux $mux of group $group drives no net."
    }
    set sinks [tree_sinks $root]
    set flops [dict get $sinks flops]
    if {![llength $flops]} {
        utl::error FLW 603 "No flop is clocked below $mux (group $group)."
    }
    foreach name $flops {
        if {[dict exists $group_of $name]} {
            utl::error FLW 604 "Flop $name is below the muxes of groups [dict get $group_of $name] and $group."
        }
        dict set group_of $name $group
    }

    set late {}
    set early {}
    foreach name $flops {
        set pin [get_pins $name]
        foreach {list property} {late arrival_max_rise early arrival_min_rise} {
            set time [get_property $pin $property]
            if {![string is double -strict $time] || !(abs($time) < 1e6)} {
                utl::error FLW 605 "$name of group $group has no clock arrival ($property $time)."
            }
            lappend $list $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    puts [format "RESULT group %s flops %d mean_ps %.1f min_ps %.1f max_ps %.1f early_mean_ps %.1f early_min_ps %.1f" \
        $group [llength $flops] $mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        $early_mean [tcl::mathfunc::min {*}$early]]

    set ends {}
    foreach other [dict get $sinks others] { dict incr ends $other }
    puts "Group $group other clock ends: [expr {[dict size $ends] ? $ends : "none"}]"
}
# Common clock path of neighbouring groups
# Groups g-1 and g share the scan clock up to the net that enters delay line
# g. Its driver's late and early arrivals give the common path credit that
# the step takes back, as the timer's common path pessimism removal does:
# the derates apply only where the two clocks run apart.
foreach g {1 2 3} {
    set first [$block findInst "u_clk_rst.g_step\\\[$g\\\].u_step.g_cell\\\[0\\\].u_buf"]
    if {$first eq "NULL"} {
        utl::error FLW 606 "The first cell of delay line $g is not in the database."
    }
    set net [[$first findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] { set driver [$bterm getName] }
        set pin [get_ports $driver]
    } else {
        set pin [get_pins $driver]
    }
    if {$driver eq ""} {
        utl::error FLW 607 "The net into delay line $g has no driver."
    }
    set late_common [get_property $pin arrival_max_rise]
    set early_common [get_property $pin arrival_min_rise]
    foreach time [list $late_common $early_common] {
        if {![string is double -strict $time] || !(abs($time) < 1e6)} {
            utl::error FLW 608 "$driver, the common point of groups [expr {$g - 1}] and $g, has no clock arrival."
        }
    }
    puts [format "RESULT common %d late_ps %.1f early_ps %.1f pin %s" $g $late_common $early_common $driver]
}
puts "RESULT end"
