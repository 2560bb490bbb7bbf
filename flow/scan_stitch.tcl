# Scan chains: stagger groups, then 16 chains stitched by location

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 521 "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nodes
# A synchronizer's first stage is stitched straight into its own second
# stage, so that no chain ends on it and its QN feeds nothing new.
set nodes {{} {} {} {}}
set in_pair {}
dict for {flop g} $::scan_group {
    if {[regexp {^(u_clk_rst\.u_\w+_sync\.)meta(.*)$} $flop -> prefix suffix]} {
        set second "${prefix}q$suffix"
        if {![dict exists $::scan_group $second] || [dict get $::scan_group $second] != $g} {
            utl::error FLW 522 "synchronizer stage $flop has no second stage $second in its group"
        }
        dict set in_pair $second 1
        lassign [centre [$block findInst $flop]] x y
        lset nodes $g end+1 [list [list $flop $second] $x $y]
    }
}
dict for {flop g} $::scan_group {
    if {[dict exists $in_pair $flop] || [string match {u_clk_rst.u_*_sync.meta*} $flop]} continue
    lassign [centre [$block findInst $flop]] x y
    lset nodes $g end+1 [list [list $flop] $x $y]
}

# Heads and tails
# Chains 4 to 15 start and end on the group 0 flop nearest their ports.
proc take_nearest {node_list x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach node $node_list {
        lassign $node flops nx ny
        if {[llength $flops] == 1} {
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

set heads {}
set tails {}
for {set chain 4} {$chain < 16} {incr chain} {
    foreach {port ends} [list "scan_in\[$chain\]" heads "scan_out\[$chain\]" tails] {
        lassign [port_centre $port] px py
        set group0 [lindex $nodes 0]
        set index [take_nearest $group0 $px $py]
        dict set $ends $chain [lindex $group0 $index 0 0]
        lset nodes 0 [lreplace $group0 $index $index]
    }
}

# Chain bodies
# Each group's nodes are cut into four regions of equal flop count (south and
# north halves, each split west and east), and each region is ordered by
# nearest neighbour from the point where the chain enters it.
proc flop_count {node_list} {
    set count 0
    foreach node $node_list { incr count [llength [lindex $node 0]] }
    return $count
}

proc split_half {node_list index} {
    set sorted [lsort -integer -index $index $node_list]
    set half [expr {[flop_count $sorted] / 2}]
    set count 0
    set cut 0
    foreach node $sorted {
        if {$count >= $half} break
        incr count [llength [lindex $node 0]]
        incr cut
    }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc nearest_order {node_list x y} {
    set order {}
    while {[llength $node_list]} {
        set best 0
        set best_distance -1
        set index 0
        foreach node $node_list {
            set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set node [lindex $node_list $best]
        set node_list [lreplace $node_list $best $best]
        lappend order {*}[lindex $node 0]
        set x [lindex $node 1]
        set y [lindex $node 2]
    }
    return $order
}

set ::scan_chains {}
for {set g 0} {$g < 4} {incr g} {
    set regions {}
    foreach half [split_half [lindex $nodes $g] 2] {
        lappend regions {*}[split_half $half 1]
    }
    for {set k 0} {$k < 4} {incr k} {
        set chain [expr {4 * $g + $k}]
        if {$g == 0} {
            lassign [port_centre "scan_in\[$chain\]"] x y
        } else {
            lassign [centre [$block findInst [dict get $heads $chain]]] x y
        }
        set body [nearest_order [lindex $regions $k] $x $y]
        if {$g == 0} {
            dict set ::scan_chains $chain $body
        } else {
            dict set ::scan_chains $chain [list [dict get $heads $chain] {*}$body [dict get $tails $chain]]
        }
    }
}

# Stitching
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set group0_net [lindex $::scan_group_nets 0]
set latches 0
set ::scan_net_index 0
dict for {chain flops} $::scan_chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    set previous_group 0
    foreach flop $flops {
        set inst [$block findInst $flop]
        set group [dict get $::scan_group $flop]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            utl::error FLW 523 "$flop is on two chains"
        }

        # Lockup latch, open while group 0's clock is low, so the later group
        # still captures the bit from before group 0's edge.
        if {$group > 0 && $previous_group == 0} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $group0_net
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [centre [$block findInst [lindex $flops 0]]] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr latches
        }

        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $si connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain_${chain}_[incr ::scan_net_index]"]
        $inst setDoNotTouch $dont_touch
        set previous_group $group
    }

    # The tie cell on scan_out goes, and the tail drives the port through an AND
    # with scan_mode. Chain tails are data flops without a reset, so in
    # functional mode the port would otherwise be unknown after reset.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            utl::error FLW 524 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect $scan_mode_net
    [$buffer findITerm Y] connect $out_net
    lassign [centre [$block findInst [lindex $flops end]]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Every scan flop on exactly one chain
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} {
    utl::error FLW 525 "$open scan flops are on no chain"
}
set lengths {}
dict for {chain flops} $::scan_chains { lappend lengths [llength $flops] }
puts "Scan chains: lengths $lengths, $latches lockup latches"
