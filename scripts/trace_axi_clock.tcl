# Clock path of group 0 and the AXI group, stage by stage, one corner and mode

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

set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Flops below a mux
proc flops_below {mux} {
    set flops {}
    set seen {}
    set nets [list [[$mux findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $cell]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
                continue
            }
            if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![regexp {^ICG} $cell])} continue
            if {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
    return $flops
}

# Clock input of a cell on the path
# A clock mux (AO22) passes the input whose and-partner is not held at 0 by
# the mode's case analysis. Group 0's stagger mux has the same net on both
# inputs, which is taken as one.
proc clock_input {inst} {
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^AO22} $cell]} {
        set active {}
        foreach {data partner} {A1 A2 B1 B2} {
            set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/$partner"]]
            if {$value ne "0"} { lappend active [$inst findITerm $data] }
        }
        if {[llength $active] == 2 && [[lindex $active 0] getNet] eq [[lindex $active 1] getNet]} {
            set active [lrange $active 0 0]
        }
        if {[llength $active] != 1} {
            utl::error FLW 611 "Clock mux [$inst getName] passes [llength $active] inputs in this mode."
        }
        return [lindex $active 0]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
        utl::error FLW 612 "Clock cell [$inst getName] ($cell) has [llength $inputs] inputs."
    }
    return [lindex $inputs 0]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Timing at one pin, cached
# Arrivals and slews are the late (max) values with the mode's derates, so
# they match the stagger report.
set ::timing {}
proc pin_timing {name edge} {
    if {[dict exists $::timing $name $edge]} { return [dict get $::timing $name $edge] }
    set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set arrival [get_property $pin arrival_max_$edge]
    set slew [get_property $pin slew_max_$edge]
    foreach value [list $arrival $slew] {
        if {![string is double -strict $value] || !(abs($value) < 1e6)} {
            utl::error FLW 613 "$name has no clock timing ($edge edge: arrival $arrival, slew $slew)."
        }
    }
    dict set ::timing $name $edge [list $arrival $slew]
    return [list $arrival $slew]
}

# Path of one flop
# Each stage is a wire (driver to load pin) or a cell arc (clock input to
# output), from the port to the flop's CLK pin. The edge at the flop is the
# rising one, and it turns at every inverting cell on the way back.
proc clock_path {flop} {
    set stages {}
    set load [$flop findITerm CLK]
    set edge rise
    while 1 {
        set net [$load getNet]
        if {$net eq "NULL"} {
            utl::error FLW 614 "[term_name $load] is on no net."
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                utl::error FLW 615 "Net [$net getName] has no driver."
            }
            set driver [lindex $bterms 0]
        }
        set stages [linsert $stages 0 [list wire $driver $load $edge]]
        if {[string match *dbBTerm* $driver]} break

        set inst [$driver getInst]
        set input [clock_input $inst]
        set output_edge $edge
        if {[regexp {^INV} [[$inst getMaster] getName]]} {
            set edge [dict get {rise fall fall rise} $edge]
        }
        set stages [linsert $stages 0 [list cell $input $driver $edge $output_edge]]
        set load $input
        if {[llength $stages] > 200} {
            utl::error FLW 616 "The clock path of [$flop getName] does not end at a port."
        }
    }
    return $stages
}

proc stage_delay {stage} {
    lassign $stage kind from to edge output_edge
    if {$kind eq "wire"} { set output_edge $edge }
    set start [lindex [pin_timing [term_name $from] $edge] 0]
    set end [lindex [pin_timing [term_name $to] $output_edge] 0]
    expr {$end - $start}
}

# Groups
set roots {
    0   {u_clk_rst.g_group\[0\].u_mode_mux.u_mux}
    axi {u_clk_rst.u_axi_mode_mux.u_mux}
}
puts "TRACE corner $corner mode [file rootname [file tail $::env(SDC_IN)]] database $::env(ODB_IN)"

# Per group means
# Each flop's arrival is split at the mode mux into the path to the mux input,
# the mux arc and the part under the mux, which is split again into cell arcs
# and wires.
set chosen {}
set means {}
foreach {group name} $roots {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        utl::error FLW 617 "Mode mux $name of group $group is not in the database."
    }
    set flops [flops_below $mux]
    if {![llength $flops]} {
        utl::error FLW 618 "No flop is clocked below $name (group $group)."
    }

    set totals {}
    foreach flop $flops {
        set stages [clock_path $flop]
        set above 0.0
        set mux_arc ""
        set cells 0.0
        set wires 0.0
        set depth 0
        foreach stage $stages {
            set delay [stage_delay $stage]
            lassign $stage kind from to
            if {$mux_arc eq ""} {
                if {$kind eq "cell" && [[$to getInst] getName] eq $name} {
                    set mux_arc $delay
                } else {
                    set above [expr {$above + $delay}]
                }
            } elseif {$kind eq "cell"} {
                set cells [expr {$cells + $delay}]
                incr depth
            } else {
                set wires [expr {$wires + $delay}]
            }
        }
        if {$mux_arc eq ""} {
            utl::error FLW 619 "The clock path of [$flop getName] does not pass $name."
        }
        set clock_pin [term_name [$flop findITerm CLK]]
        lassign [pin_timing $clock_pin rise] arrival slew
        dict set totals [$flop getName] [list $arrival $above $mux_arc $cells $wires $depth $slew]
    }

    set count [dict size $totals]
    set sums {0 0 0 0 0 0 0}
    dict for {flop values} $totals {
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    lassign [lmap sum $sums {expr {$sum / $count}}] mean above mux_arc cells wires depth slew
    puts [format "TRACE group %s flops %d mean_ps %.1f to_mux_ps %.1f mux_ps %.1f under_cells_ps %.1f under_wires_ps %.1f under_stages %.1f clock_pin_slew_ps %.1f" \
        $group $count $mean $above $mux_arc $cells $wires $depth $slew]
    dict set means $group [list $mean $above $mux_arc $cells $wires]

    # The flop nearest the group mean stands for the group below.
    set best ""
    dict for {flop values} $totals {
        set distance [expr {abs([lindex $values 0] - $mean)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    dict set chosen $group $best
}

lassign [lmap axi [dict get $means axi] core [dict get $means 0] {expr {$axi - $core}}] mean above mux_arc cells wires
puts [format "TRACE offset axi-0 mean_ps %+.1f to_mux_ps %+.1f mux_ps %+.1f under_cells_ps %+.1f under_wires_ps %+.1f" \
    $mean $above $mux_arc $cells $wires]

# Stage tables
# Load is the driven net's pin and wire capacitance, and span the Manhattan
# distance from the driver to this load.
foreach {group name} $roots {
    set flop [$block findInst [dict get $chosen $group]]
    puts ""
    puts "Group $group, flop [$flop getName]"
    puts [format "%-5s %-24s %-60s %8s %9s %8s %8s %8s %7s %8s" \
        kind cell to delay_ps arrival_ps slew_ps pin_fF wire_fF fanout span_um]
    foreach stage [clock_path $flop] {
        lassign $stage kind from to edge output_edge
        if {$kind eq "wire"} { set output_edge $edge }
        lassign [pin_timing [term_name $to] $output_edge] arrival slew
        set delay [stage_delay $stage]
        if {$kind eq "cell"} {
            set net [get_nets -of_objects [get_pins [term_name $to]]]
            set fanout [expr {[llength [[$to getNet] getITerms]] + [llength [[$to getNet] getBTerms]] - 1}]
            puts [format "%-5s %-24s %-60s %8.1f %9.1f %8.1f %8.2f %8.2f %7d %8s" \
                cell [[[$to getInst] getMaster] getName] [term_name $to] $delay $arrival $slew \
                [expr {[$net pin_capacitance $::scene max] * 1e15}] \
                [expr {[$net wire_capacitance $::scene max] * 1e15}] $fanout -]
        } else {
            lassign [term_centre $from] from_x from_y
            lassign [term_centre $to] to_x to_y
            set span [expr {double(abs($from_x - $to_x) + abs($from_y - $to_y)) / $::units_per_micron}]
            puts [format "%-5s %-24s %-60s %8.1f %9.1f %8.1f %8s %8s %7s %8.1f" \
                wire - [term_name $to] $delay $arrival $slew - - - $span]
        }
    }
}

# Slack at the AXI group
# The worst setup and hold of the paths that end at the AXI flops, and of
# the paths from and to the AXI ports, in this mode and corner. In shift no
# input reaches a timed check, which is printed as such.
set axi_flops [get_cells [lmap flop [flops_below [$block findInst [dict get $roots axi]]] {$flop getName}]]
set endpoints [list flops $axi_flops inputs [get_ports s_axi_* -filter "direction == input"] \
    outputs [get_ports s_axi_* -filter "direction == output"]]
foreach {name objects} $endpoints {
    set side [expr {$name eq "inputs" ? "-from" : "-to"}]
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check $side $objects -group_path_count 1]
        if {![llength $paths]} {
            puts "TRACE slack axi_$name [dict get {max setup min hold} $check] none, no path is timed in this mode"
            continue
        }
        set path [lindex $paths 0]
        puts [format "TRACE slack axi_%s %s %.1f ps at %s" $name [dict get {max setup min hold} $check] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
puts "TRACE end"
