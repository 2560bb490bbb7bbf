# Die and core outline from the netlist's area, before the floorplan is made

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
# The core holds cells and macros at the target utilization, taller than wide
# by the target ratio. Width snaps to the site and height to whole rows.
set site_width 0.054
set row_height 0.270
set margin [expr {8 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION_TARGET)}]
set core_width [expr {sqrt($core_area / $::env(ASPECT_TARGET))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(ASPECT_TARGET) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %s" \
    $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]
