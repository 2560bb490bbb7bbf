# Before the clock tree: clock wire values, SRAM clock pins off the nets

# Clock wires are estimated at M5's values. The platform's clock value is
# about 2.7 times higher and would size the tree for wires never built.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The pins come off here and go back on the register tree in
# flow/post_cts.tcl, next to registers that were on the same clock net.
set ::sram_clock_nets {}
set ::clock_net_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 401 "SRAM [$inst getName] has no clock net"
    }

    # Clock gates sit early on the tree, so only flops count here.
    set registers {}
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers [[$load getInst] getName]
        }
    }
    if {![llength $registers]} {
        utl::error FLW 402 "SRAM [$inst getName] shares its clock net [$net getName] with no register"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    dict set ::clock_net_registers [$net getName] $registers
    $pin disconnect
}
puts "SRAM clock pins taken off before the tree: [dict size $::sram_clock_nets]"

# Mode muxes beside the stagger muxes
# In the test modes each group's clock runs from its stagger mux into its
# mode mux, and group 0's also into the AXI mode mux. Placement pulls a mode
# mux towards its tree, which once left group 0's test clock on an unbuffered
# 73 um wire, so each goes next to the stagger mux that feeds it.
set block [ord::get_db_block]
set clock_unit u_clk_rst
foreach group {0 1 2 3} {
    set stagger [$block findInst "$clock_unit.g_group\[$group\].u_stagger_mux.u_mux"]
    set followers [list [$block findInst "$clock_unit.g_group\[$group\].u_mode_mux.u_mux"]]
    if {$group == 0} {
        lappend followers [$block findInst "$clock_unit.u_axi_mode_mux.u_mux"]
    }
    foreach mux [list $stagger {*}$followers] {
        if {$mux eq "NULL"} {
            utl::error FLW 403 "a clock mux of stagger group $group is missing"
        }
    }
    lassign [$stagger getLocation] x y
    foreach mux $followers {
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
    }
}
detailed_placement

