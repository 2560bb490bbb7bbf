# Shift stagger groups: every scan flop, clock gate and SRAM onto one of the four group clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_net_of {instance} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        utl::error FLW 501 "clock mux $instance not found"
    }
    return [[$inst findITerm Y] getNet]
}

set ::scan_group_nets {}
for {set g 0} {$g < 4} {incr g} {
    lappend ::scan_group_nets [clock_net_of "u_clk_rst.g_group\\\[$g\\\].u_mode_mux.u_mux"]
}
set axi_net [clock_net_of u_clk_rst.u_axi_mode_mux.u_mux]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Units
# A unit moves as a whole: a flop on the group 0 net, a clock gate with every
# flop behind it, or an SRAM. Units that share an SRAM's input cone are merged.
set units {}
set unit_of {}
set next_unit 0
proc new_unit {clock_pins flops} {
    upvar units units next_unit next_unit unit_of unit_of
    set id $next_unit
    incr next_unit
    dict set units $id [dict create pins $clock_pins flops $flops pinned 0]
    foreach flop $flops { dict set unit_of $flop $id }
    return $id
}

foreach iterm [[lindex $::scan_group_nets 0] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        new_unit [list $iterm] [list [$inst getName]]
    } elseif {[string match ICG* $master]} {
        set flops {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {![is_scan_flop [$load getInst]]} {
                utl::error FLW 502 "clock gate [$inst getName] drives [[$load getInst] getName], not a scan flop"
            }
            lappend flops [[$load getInst] getName]
        }
        new_unit [list $iterm] $flops
    } elseif {[string match fakeram* $master]} {
        set id [new_unit [list $iterm] {}]
        dict set units $id sram [$inst getName]
    } else {
        utl::error FLW 503 "group 0 clock drives [$inst getName] ($master)"
    }
}

# The AXI flops keep the AXI mux, which takes group 0's test clock.
set axi_unit [new_unit {} {}]
foreach iterm [$axi_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_scan_flop $inst]} {
        utl::error FLW 504 "AXI clock drives [$inst getName]"
    }
    dict set unit_of [$inst getName] $axi_unit
    dict with units $axi_unit { lappend flops [$inst getName] }
}
dict set units $axi_unit pinned 1

set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr flop_count
    if {![dict exists $unit_of [$inst getName]]} {
        utl::error FLW 505 "scan flop [$inst getName] is on neither the group 0 nor the AXI clock"
    }
}

# Union of units
set parent {}
proc find_root {id} {
    upvar parent parent
    while {[dict exists $parent $id]} { set id [dict get $parent $id] }
    return $id
}
proc join_units {a b} {
    upvar parent parent
    set a [find_root $a]
    set b [find_root $b]
    if {$a ne $b} { dict set parent $b $a }
}

# SRAM input cones
# Every flop that reaches an SRAM input through logic shares the SRAM's group,
# so that no shift hold check crosses a group into the SRAM.
proc input_cone_flops {sram} {
    set seen {}
    set flops {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $inst]} {
                lappend flops [$inst getName]
            } elseif {![$master isSequential] && ![$master isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return $flops
}

dict for {id unit} $units {
    if {![dict exists $unit sram]} continue
    set cone [input_cone_flops [$block findInst [dict get $unit sram]]]
    foreach flop $cone { join_units $id [dict get $unit_of $flop] }
    puts "Scan groups: SRAM [dict get $unit sram] has [llength $cone] input flops"
}

# Port registers
# A flop reached from a data input port through logic alone, or reaching a
# data output port through logic alone, stays in group 0. Clocks, resets and
# the scan controls reach every flop, so they start no trace.
set control_ports {clk aclk scan_clk rst_n por_n aresetn scan_en scan_mode}

proc is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

set port_flops {}
set seen {}
set pending {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lindex [split [$bterm getName] "\["] 0] in $control_ports} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend pending [list forward $net] }
    if {[$bterm getIoType] eq "OUTPUT"} { lappend pending [list back $net] }
}
while {[llength $pending]} {
    lassign [lindex $pending end] direction net
    set pending [lreplace $pending end end]
    if {[dict exists $seen $direction [$net getName]]} continue
    dict set seen $direction [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "forward"} {
            if {[$iterm isOutputSignal]} continue
            if {[is_boundary $inst]} {
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                    dict set port_flops [$inst getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list forward [$output getNet]]
                }
            }
        } else {
            if {![$iterm isOutputSignal]} continue
            if {[is_boundary $inst]} {
                if {[is_scan_flop $inst]} { dict set port_flops [$inst getName] 1 }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend pending [list back [$input getNet]]
                }
            }
        }
    }
}

# The clock and reset unit stays on group 0 with the synchronizers.
set pinned_flops $port_flops
foreach name [dict keys $unit_of] {
    if {[string match u_clk_rst.* $name]} { dict set pinned_flops $name 1 }
}
foreach name [dict keys $pinned_flops] {
    dict set units [find_root [dict get $unit_of $name]] pinned 1
}

# Merged units with their size and centre
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set merged {}
dict for {id unit} $units {
    set root [find_root $id]
    if {![dict exists $merged $root]} {
        dict set merged $root [dict create members {} size 0 points 0 x 0.0 y 0.0 pinned 0]
    }
    dict with merged $root {
        lappend members $id
        incr size [llength [dict get $unit flops]]
        if {[dict get $unit pinned]} { set pinned 1 }
        foreach flop [dict get $unit flops] {
            lassign [[$block findInst $flop] getLocation] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            incr points
        }
        if {[dict exists $unit sram]} {
            set box [[$block findInst [dict get $unit sram]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr points
        }
    }
}

# Assignment
# Group 0 takes the pinned units and then the units nearest the die edge,
# groups 1 to 3 split the interior into bands from south to north. A unit that
# would overfill a group moves on to the next one.
set group_limit [expr {($flop_count + 3) / 4}]
set group_size {0 0 0 0}
set ::scan_group {}
set free {}
dict for {root unit} $merged {
    set weight [expr {max(1, [dict get $unit points])}]
    set cx [expr {[dict get $unit x] / $weight}]
    set cy [expr {[dict get $unit y] / $weight}]
    set edge [expr {min($cx, $die_width - $cx, $cy, $die_height - $cy)}]
    if {[dict get $unit pinned]} {
        dict set merged $root group 0
        lset group_size 0 [expr {[lindex $group_size 0] + [dict get $unit size]}]
    } else {
        lappend free [list $root $edge $cy [dict get $unit size]]
    }
}
if {[lindex $group_size 0] > $group_limit} {
    utl::error FLW 506 "group 0 needs [lindex $group_size 0] flops for its port registers, above $group_limit"
}

set order [lsort -real -index 1 $free]
for {set g 0} {$g < 4} {incr g} {
    if {$g == 1} { set order [lsort -real -index 2 $order] }
    set rest {}
    set count [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $order $i] root edge cy size
        if {[lindex $group_size $g] + $size <= $group_limit || $g == 3} {
            dict set merged $root group $g
            lset group_size $g [expr {[lindex $group_size $g] + $size}]
        } else {
            lappend rest [lindex $order $i]
        }
        if {[lindex $group_size $g] == $group_limit && $g < 3} {
            set rest [concat $rest [lrange $order [expr {$i + 1}] end]]
            break
        }
    }
    set order $rest
}
if {[lindex $group_size 3] > $group_limit} {
    utl::error FLW 507 "group 3 holds [lindex $group_size 3] flops, above $group_limit"
}

# Clock pins onto the group nets
# The clock gates are dont_touch, which odb also applies to their pins.
set moved_srams 0
dict for {root unit} $merged {
    set g [dict get $unit group]
    foreach id [dict get $unit members] {
        foreach flop [dict get $units $id flops] { dict set ::scan_group $flop $g }
        if {$g == 0} continue
        foreach pin [dict get $units $id pins] {
            set inst [$pin getInst]
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $pin disconnect
            $pin connect [lindex $::scan_group_nets $g]
            $inst setDoNotTouch $dont_touch
        }
        if {[dict exists $units $id sram]} { incr moved_srams }
    }
}
puts "Scan groups: limit $group_limit, flops per group $group_size, [dict size $port_flops] port registers, $moved_srams SRAMs moved off group 0"
