# Procedures of the repair on routed wires, shared by the functional repair
# after detailed routing and the hold repair of each test mode

# Parasitics of the routed wires at both corners
# The resizer estimates the nets it changes from global route, so that
# estimate is made first and the extracted values then stand on every net
# that is left as routed.
proc read_routed_parasitics {spef} {
    estimate_parasitics -global_routing
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set_propagated_clock [all_clocks]
}

# The timer's own figures are in seconds.
proc routed_slack {when} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "Routed slack %s repair: setup %.1f ps, hold %.1f ps" $when $setup $hold]
    report_tns -digits 1
    return [list $setup $hold]
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new and resized cells may move: the rest are locked around the
# legalization, and their wires stay. Every net on a new or resized cell is
# unrouted and routed again.
proc route_changed_cells {masters drc_report} {
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "Routed repair: [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# Port buffers on the routed design
# Timing repair at global route runs after the port buffers are put back, and
# it can take a port's buffer out again or merge a removed buffer's loads onto
# a port buffer sized for fewer. Each input that meets logic directly gets a
# buffer ahead of those loads, and a port buffer that drives more than 8 loads
# becomes a BUFx4, as before global route. A mode input such as scan_mode is
# constant in every mode, so no repair sees the slew behind its buffer.
proc put_back_port_buffers {} {
    set clock_ports {clk aclk scan_clk}
    set strong [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set inserted 0
    set resized 0
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clock_ports} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set db_cell [sta::sta_to_db_inst $cell]
            if {[$db_cell isDoNotTouch]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|HB)} $master]} {
                lappend loads $pin
                continue
            }
            if {[regexp {^BUFx2_} $master]} {
                set driven [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {[llength [get_pins -quiet -of_objects $driven -filter "direction == input"]] > 8} {
                    $db_cell swapMaster $strong
                    incr resized
                }
            }
        }
        if {[llength $loads]} {
            set buffer_cell [expr {[llength $loads] > 8 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
            insert_buffer -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_buffer_net \
                -load_pins $loads
            incr inserted
        }
    }
    puts "Routed port buffers: $inserted put back, $resized resized"
    return [expr {$inserted + $resized}]
}
