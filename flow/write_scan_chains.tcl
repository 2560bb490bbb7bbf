# Scan chain definitions traced from a saved database (ODB_IN) or a linked netlist into CHAINS_OUT

# Without ODB_IN the design must already be loaded, as from a netlist.
if {[info exists ::env(ODB_IN)]} {
    read_db $::env(ODB_IN)
    set source [file tail $::env(ODB_IN)]
} else {
    set source [file tail $::env(NETLIST_IN)]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 530 "no design is loaded"
}
set detail [expr {[info exists ::env(CHAINS_DETAIL)] && $::env(CHAINS_DETAIL)}]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Cells a chain may pass between two flops, and whether they invert
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} { return {A Y 0} }
    if {[regexp {^INV} $master]} { return {A Y 1} }
    if {[string match scan_lockup_* [$inst getName]] && [string match DLL* $master]} { return {D Q 0} }
    if {[string match scan_out_gate_* [$inst getName]] && [string match AND2* $master]} { return {A Y 0} }
    return {}
}

# Next stop from a net: exactly one SI pin or one scan_out port, with the
# inversions and lockup latches on the way.
proc next_stop {net parity} {
    set found {}
    set pending [list [list $net $parity {}]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending end] net parity latches
        set pending [lreplace $pending end end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SI"} { lappend found [list flop [$inst getName] $parity $latches] }
                continue
            }
            set through [pass_through $inst]
            if {![llength $through]} continue
            lassign $through input output inverts
            if {$pin ne $input} continue
            set next [[$inst findITerm $output] getNet]
            if {$next eq "NULL"} continue
            set next_latches $latches
            if {$input eq "D"} { lappend next_latches [$inst getName] }
            lappend pending [list $next [expr {$parity ^ $inverts}] $next_latches]
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 531 "net [$net getName] reaches [llength $found] scan inputs, not one: $found"
    }
    return [lindex $found 0]
}

# Stagger group of every scan flop
# The clock is followed forward from each group's mode mux through every cell
# but flops, latches and macros, and through a clock gate only from its CLK
# pin. The AXI group takes the undelayed test clock, so its flops count as
# group 0.
proc clocked_flops {root_net} {
    set flops {}
    set seen [dict create [$root_net getName] 1]
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "CLK"} { lappend flops [$inst getName] }
                continue
            }
            set is_gate [string match ICG* [$master getName]]
            if {$is_gate && $pin ne "CLK"} continue
            if {!$is_gate && ([$master isSequential] || [$master isBlock])} continue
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

set group_of {}
if {$detail} {
    set roots {
        0 {u_clk_rst.g_group\[0\].u_mode_mux.u_mux}
        1 {u_clk_rst.g_group\[1\].u_mode_mux.u_mux}
        2 {u_clk_rst.g_group\[2\].u_mode_mux.u_mux}
        3 {u_clk_rst.g_group\[3\].u_mode_mux.u_mux}
        0 {u_clk_rst.u_axi_mode_mux.u_mux}
    }
    foreach {group mux} $roots {
        set inst [$block findInst $mux]
        if {$inst eq "NULL"} {
            utl::error FLW 538 "clock mux $mux of group $group is not in the design"
        }
        set root [[$inst findITerm Y] getNet]
        if {$root eq "NULL"} {
            utl::error FLW 539 "clock mux $mux of group $group drives no net"
        }
        foreach flop [clocked_flops $root] {
            if {[dict exists $group_of $flop]} {
                utl::error FLW 540 "$flop is clocked from the muxes of groups [dict get $group_of $flop] and $group"
            }
            dict set group_of $flop $group
        }
    }
}

set instance_count [llength [$block getInsts]]
set chains {}
set total 0
set latch_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 532 "scan_in\[$chain\] has no net"
    }
    set entries {}
    set parity 0
    set length 0
    while {1} {
        set arriving $parity
        lassign [next_stop $net $parity] kind name parity latches
        foreach latch $latches {
            lappend entries "  latch $latch"
            incr latch_count
        }
        if {$kind eq "port"} break
        incr length
        set entry [format "  %5d %s %d" $length [string map {\\ ""} $name] $parity]
        if {$detail} {
            if {![dict exists $group_of $name]} {
                utl::error FLW 541 "chain $chain: $name is below no group's clock mux"
            }
            append entry [format " group %d hop %d" [dict get $group_of $name] [expr {$parity ^ $arriving}]]
        }
        lappend entries $entry
        set flop [$block findInst $name]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 533 "chain $chain stops at $name, whose QN is open"
        }
        set parity [expr {$parity ^ 1}]
        if {$length > $instance_count} {
            utl::error FLW 534 "chain $chain loops"
        }
    }
    if {$name ne "scan_out\[$chain\]"} {
        utl::error FLW 535 "chain $chain ends at $name"
    }
    lappend chains [list $chain $length $parity $entries]
    incr total $length
}
if {![llength $chains]} {
    utl::error FLW 536 "no scan_in port"
}

# Every scan flop once
set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr flops }
}
if {$flops != $total} {
    utl::error FLW 537 "chains hold $total flops, the design $flops"
}

set out [open $::env(CHAINS_OUT) w]
puts $out "# Scan chains of [$block getName], written by flow/write_scan_chains.tcl from $source"
puts $out "# A flop's parity is 1 where it loads the scan_in bit inverted (the scan flops have QN only)."
puts $out "# Lockup latches are listed in place and are not counted in the length."
if {$detail} {
    puts $out "# After the parity come the flop's stagger group and whether the hop into its SI inverts"
    puts $out "# (hop 1), counted from scan_in or from the QN of the flop before."
}
foreach entry $chains {
    lassign $entry chain length parity entries
    puts $out ""
    puts $out "chain chain_$chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length scan_out_parity $parity"
    puts $out [join $entries "\n"]
    puts $out "end"
}
close $out
puts "Scan chains: [llength $chains] chains, $total flops, $latch_count lockup latches, written to $::env(CHAINS_OUT)"
if {$detail} {
    set counts {}
    dict for {flop group} $group_of { dict incr counts $group }
    foreach group [lsort [dict keys $counts]] {
        puts "Stagger group $group: [dict get $counts $group] flops"
    }
}
