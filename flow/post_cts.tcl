# After the clock tree: SRAM clock pins, port budgets against the built tree, then repair

# SRAM clock pins
# Each SRAM gets a buffer of its own beside the nearest leaf buffer of the
# register tree, on that buffer's input net, so the SRAM is clocked with the
# registers around it rather than ahead of them. flow/cts.tcl took the pins
# off and kept the registers of each pin's old net.
set block [ord::get_db_block]
set leaf_buffers {}
dict for {old_net registers} $::clock_net_registers {
    set seen {}
    set drivers {}
    foreach register $registers {
        set leaf [[[$block findInst $register] findITerm CLK] getNet]
        if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} continue
        dict set seen [$leaf getName] 1
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    dict set leaf_buffers $old_net $drivers
}

set sram_buffers 0
dict for {name old_net} $::sram_clock_nets {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach driver [dict get $leaf_buffers $old_net] {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 411 "no leaf buffer of the register tree found for SRAM $name"
    }

    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$sram_buffers"]
    set net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$best getLocation] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clocked from %s, %.1f um away" $name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr sram_buffers
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# AXI clock delay
# aclk and clk are aligned at the pins and their paths are timed as one
# clock, but the tree builder does not relate the two trees and builds the
# small aclk tree far earlier. Buffers at the aclk root bring its mean
# arrival at the slow corner up to that of clk, to avoid hold repair on
# every path between them. The mux itself is dont_touch, so the buffers go
# in ahead of the root net's loads.
set core_arrival [mean_clock_arrival clk slow]
set axi_root [get_nets -of_objects [get_pins u_clk_rst.u_axi_mode_mux.u_mux/Y]]
set axi_delays 0
while {[mean_clock_arrival aclk slow] < $core_arrival - 10 && $axi_delays < 30} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name axi_clock_delay \
        -load_pins [get_pins -of_objects $axi_root -filter "direction == input"]
    incr axi_delays
}
puts [format "aclk delayed by %d buffers: mean arrival %.1f against %.1f for clk" \
    $axi_delays [mean_clock_arrival aclk slow] $core_arrival]
detailed_placement

# Test clock balance
# In functional mode the tree above the mode muxes balances the groups, and
# the AXI delay does the same for aclk. In the test modes the clock enters at
# each mux's test input instead, below that balance, so the groups would be
# clocked apart by the difference in their own insertion delay under the mux.
# Each test input gets buffers for its group's shortfall against the deepest
# group, so that capture clocks every group together and shift keeps the
# delay lines' steps.
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $sinks
}

proc insertion_delay {mux} {
    set output [$mux findITerm Y]
    set total 0.0
    set sinks [clock_sinks [$output getNet]]
    foreach sink $sinks {
        set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
    }
    set root [get_property [get_pins "[$mux getName]/Y"] arrival_max_rise]
    return [expr {$total / [llength $sinks] - $root}]
}

set test_muxes {}
foreach group {0 1 2 3} {
    dict set test_muxes "group $group" [$block findInst "u_clk_rst.g_group\\\[$group\\\].u_mode_mux.u_mux"]
}
dict set test_muxes AXI [$block findInst u_clk_rst.u_axi_mode_mux.u_mux]
set insertion {}
dict for {name mux} $test_muxes {
    dict set insertion $name [insertion_delay $mux]
}
set deepest [tcl::mathfunc::max {*}[dict values $insertion]]

# One BUFx4 adds about 25 ps at the slow corner.
set step 25.0
dict for {name mux} $test_muxes {
    set count [expr {round(([dict get $insertion $name] - $deepest) / -$step)}]
    if {$count > 0} {
        set test_input [[$mux findITerm B1] getNet]
        $mux setDoNotTouch 0
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_clock_delay -net_name test_clock_delay_net \
                -load_pins [get_pins "[$mux getName]/B1"]
        }
        $mux setDoNotTouch 1
    }
    puts [format "Test clock of %s: insertion %.1f ps under the mux, %d delay buffers" \
        $name [dict get $insertion $name] $count]
}

# In func the test inputs carry no clock, so timing repair takes these
# buffers for idle ones and removes them (all but 3 of 13 went in the first
# layout with ten-cell delay lines). Without them group 0's deeper tree ate
# 100 ps of the first stagger step at FF.
foreach inst [$block getInsts] {
    if {[string match test_clock_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# Port budgets against the built tree
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

# Repair
repair_timing_helper
detailed_placement
