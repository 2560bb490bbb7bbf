# Die and core outline, before the floorplan is made

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Kept clock cells
# The clock muxes of stagger groups 1 to 3 have no loads until the flops are
# shared out among the groups after placement, so keep them from the flow's
# removal of dead logic and from repair.
foreach inst [$block getInsts] {
    if {[regexp {u_clk_rst\.|u_delay|u_mux|u_select_inv|u_icg} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        if {[regexp {^(AO22|INV|HB|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Cell and macro area
# Flops are counted at the size of the scan twin that replaces them after the
# floorplan, so the core is sized for the netlist as it will be placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} { set master $twin }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The outline is frozen with the RTL: die 192.456 x 305.370 um, the core
# eight rows in from each edge. It was sized when the RTL froze, for the
# cells and macros of that netlist at 64% utilization and 1.6:1, and it no
# longer follows the netlist, so a later netlist change leaves it as it is.
# The utilization of this netlist over the frozen core is printed.
set margin [expr {8 * 0.270}]
set die_width 192.456
set die_height 305.370
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %s, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $::env(DIE_AREA) [expr {100 * $utilization}]]
