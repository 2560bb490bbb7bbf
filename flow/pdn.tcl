# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 meshes under the bumps

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Standard cell grid
# M5 and M7 run at twice the stock density: the planned 2.4 W/mm2 needs it to
# keep the static drop under the specification's share at placement.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.224} -pitch {5.4} -offset {1.0}

# Bump meshes
# Bumps sit on a 50 um grid centred on the die, as many as fit with every
# outer pad centre at least 20 um inside the die edge (room for its straps),
# and alternate VDD and VSS along each row and column. Every bump column gets
# four VDD straps on M9 west of its centre line and four VSS straps east of
# it, and every bump row the same on M8 south and north of its centre line.
# The inner two of each lie under the 16 um pad, so each bump lands on straps
# of its own net. M8 straps may be at most 2 um wide. pdngen drops a strap
# that stands less than about 2.4 um from its neighbour, although the
# wide-metal rule asks for 1 um, so the straps keep 2.4 um apart. Offsets are
# strap centres from the core's corner.
set bump_pitch 50.0
proc bump_start {size} {
    set steps [expr {floor(($size - 40.0) / 50.0)}]
    expr {($size - 50.0 * $steps) / 2}
}
set strap_width 2.0
set strap_step 4.4
set first_centre [expr {1.2 + $strap_width / 2}]
foreach {layer start} [list M9 [expr {[bump_start $die_width] - $core_x}] M8 [expr {[bump_start $die_height] - $core_y}]] {
    for {set k 0} {$k < 4} {incr k} {
        set vdd_offset [expr {$start - $first_centre - $k * $strap_step}]
        set vss_offset [expr {$start + $first_centre + $k * $strap_step}]
        add_pdn_stripe -grid {core} -layer $layer -nets {VDD} -width $strap_width -pitch $bump_pitch -offset $vdd_offset
        add_pdn_stripe -grid {core} -layer $layer -nets {VSS} -width $strap_width -pitch $bump_pitch -offset $vss_offset
    }
}

# Vias
# The kit's rules need wider cut pitches than pdngen's own arrays above M6.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.114}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# SRAM grid
# Each SRAM has VDD and VSS rails across it on M4; the core's M5 straps cross
# them and drop vias on every rail.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
