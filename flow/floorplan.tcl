# SRAM placement: staging pairs in the north band, rings and log in the middle band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAMs by role
# Every fakeram must take exactly one place below; any other is an error.
set sram_width 16.72
set roles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_* $master]} continue
    set name [$inst getName]
    if {[regexp {u_staging\..*g_lane\\?\[(\d)\\?\]\..*g_bank\\?\[(\d)\\?\]} $name -> lane bank]} {
        dict set roles staging,$lane,$bank $inst
    } elseif {[regexp {u_desc_ring\..*g_half\\?\[(\d)\\?\]} $name -> half]} {
        dict set roles ring,$half $inst
    } elseif {[regexp {u_mlog\..*g_bank\\?\[(\d)\\?\]} $name -> bank]} {
        dict set roles log,$bank $inst
    } elseif {[string match u_seq_local.* $name]} {
        dict set roles local_scoreboard $inst
    } elseif {[string match u_seq_peer.* $name]} {
        dict set roles peer_scoreboard $inst
    } else {
        utl::error FLW 301 "SRAM $name ($master) has no place in the floorplan"
    }
}
if {[dict size $roles] != 16} {
    utl::error FLW 302 "expected 16 SRAMs by role, found [dict size $roles]"
}

# Every signal pin is on the left edge in R0, so MY turns them to the right.
# A pair stands as MY then R0 with its pins facing across the channel.
# Places snap down to the site grid, so SRAMs whose backs abut never overlap.
proc place_sram {inst x y orient} {
    set site 0.054
    set row 0.270
    set x [expr {floor($x / $site + 1e-6) * $site}]
    set y [expr {round($y / $row) * $row}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# North band: staging
# Four lane pairs across the width, backs abutting. The side margin keeps
# the edge pins of the host and cache ports clear of the band.
set north_strip 12.0
set side_margin 6.0
set staging_height 84.0
set pair_pitch [expr {floor(($core_x1 - $core_x0 - 2 * $side_margin) / 4 / 0.054) * 0.054}]
set staging_channel [expr {$pair_pitch - 2 * $sram_width}]
set staging_y [expr {$core_y1 - $north_strip - $staging_height}]
for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {$core_x0 + $side_margin + $lane * $pair_pitch}]
    place_sram [dict get $roles staging,$lane,0] $x $staging_y MY
    place_sram [dict get $roles staging,$lane,1] [expr {$x + $sram_width + $staging_channel}] $staging_y R0
}

# Middle band: descriptor rings and local scoreboard west, mirror log and
# peer scoreboard east. The edge columns hold the port registers, and the
# scoreboards stand under the outer SRAM of their side with their pins
# turned towards the centre.
set band_gap 10.0
set edge_column 10.0
set middle_channel 10.0
set scoreboard_gap 6.0
set middle_y [expr {$staging_y - $band_gap - $staging_height}]
set scoreboard_y [expr {$middle_y - $scoreboard_gap - 42.0}]

set x [expr {$core_x0 + $edge_column}]
place_sram [dict get $roles ring,0] $x $middle_y MY
place_sram [dict get $roles ring,1] [expr {$x + $sram_width + $middle_channel}] $middle_y R0
place_sram [dict get $roles local_scoreboard] $x $scoreboard_y MY

set x [expr {$core_x1 - $edge_column - 2 * (2 * $sram_width + $middle_channel)}]
for {set pair 0} {$pair < 2} {incr pair} {
    place_sram [dict get $roles log,[expr {2 * $pair}]] $x $middle_y MY
    place_sram [dict get $roles log,[expr {2 * $pair + 1}]] [expr {$x + $sram_width + $middle_channel}] $middle_y R0
    set x [expr {$x + 2 * $sram_width + $middle_channel}]
}
place_sram [dict get $roles peer_scoreboard] [expr {$x - $sram_width}] $scoreboard_y R0

# Backs closer than M4 spacing
# The SRAMs' M4 shapes reach their edges, and two pairs whose backs abut
# snap to 0.02 um apart, under M4's spacing. The western SRAM of such a
# neighbour pair moves west by whole sites until the gap meets the spacing.
set m4_spacing [[[ord::get_db_tech] findLayer M4] getSpacing]
if {$m4_spacing <= 0} {
    utl::error FLW 303 "M4 has no minimum spacing in the technology"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach west [dict values $roles] {
    foreach east [dict values $roles] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$west_box yMin] != [$east_box yMin]} continue
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$gap < 0 || $gap >= $m4_spacing} continue
        set sites [expr {($m4_spacing - $gap + $site - 1) / $site}]
        lassign [$west getLocation] x y
        $west setPlacementStatus PLACED
        $west setLocation [expr {$x - $sites * $site}] $y
        puts [format "SRAM %s moved %d site(s) west, %.3f um from %s" [$west getName] $sites \
            [expr {double($gap + $sites * $site) / $dbu}] [$east getName]]
    }
}

foreach inst [dict values $roles] { $inst setPlacementStatus FIRM }

puts [format "SRAMs placed: staging channel %.2f um, middle channel %.2f um" $staging_channel $middle_channel]
