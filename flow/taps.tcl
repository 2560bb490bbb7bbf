# Well taps: rows are cut around the SRAMs, then every row segment gets taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The kit's tap rule is 30 um. Each segment gets a tap at both ends and
# further taps at most 48.6 um apart, so no point of a row lies more than
# 24.3 um from a tap in its own row. Short segments beside the SRAMs are
# closed at both ends, which the stock checkerboard does not guarantee.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set spacing [expr {round(48.6 * $dbu)}]

set count 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set x_low [$box xMin]
    set x_high [expr {[$box xMax] - $tap_width}]
    set y [$box yMin]
    set orient [$row getOrient]
    if {$x_high < $x_low} continue

    set places [list $x_low]
    for {set x [expr {$x_low + $spacing}]} {$x <= $x_high - $tap_width} {incr x $spacing} {
        lappend places [expr {$x_low + (($x - $x_low) / $site_width) * $site_width}]
    }
    if {$x_high >= $x_low + $tap_width} {
        lappend places [expr {$x_low + (($x_high - $x_low) / $site_width) * $site_width}]
    }

    foreach x $places {
        set inst [odb::dbInst_create $block $tap "TAP_$count"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr count
    }
}
puts "Taps: $count tap cells in [llength [$block getRows]] row segments"
