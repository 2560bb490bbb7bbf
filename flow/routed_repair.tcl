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
