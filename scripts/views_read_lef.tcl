# Read-back of the LEF abstract against the kit's technology

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_IN)

set master "NULL"
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster akure_mce]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
    utl::error FLW 701 "$::env(LEF_IN) has no macro akure_mce"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set report [open $::env(REPORT_OUT) w]
puts $report "RESULT lef macro [$master getName] class [$master getType] size_um [um [$master getWidth]] [um [$master getHeight]]"

# Pins, with the layers and edges their shapes touch
set pins [open $::env(PINS_OUT) w]
set width [$master getWidth]
set height [$master getHeight]
set signal_count 0
foreach mterm [$master getMTerms] {
    set layers {}
    set edges {}
    set rects 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            incr rects
            if {[lsearch $layers [$layer getName]] < 0} { lappend layers [$layer getName] }
            foreach {edge touches} [list west [expr {[$box xMin] <= 0}] east [expr {[$box xMax] >= $width}] \
                                         south [expr {[$box yMin] <= 0}] north [expr {[$box yMax] >= $height}]] {
                if {$touches && [lsearch $edges $edge] < 0} { lappend edges $edge }
            }
        }
    }
    set use [$mterm getSigType]
    if {$use eq "SIGNAL"} {
        incr signal_count
        puts $pins "[$mterm getName] [$mterm getIoType] [join [lsort $layers] ,] [expr {[llength $edges] ? [join [lsort $edges] ,] : "inside"}]"
    } else {
        puts $report "RESULT lef supply [$mterm getName] use $use layers [join [lsort $layers] ,] rects $rects"
    }
}
close $pins
puts $report "RESULT lef signal_pins $signal_count"

# Obstructions by layer
# A layer counts as closed only where one box spans the whole outline. Boxes
# that meet or overlap are not merged here, so a cover in pieces reads as open.
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    set full [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
    if {![dict exists $obstructions $name]} { dict set obstructions $name {0 0} }
    lassign [dict get $obstructions $name] count covered
    dict set obstructions $name [list [incr count] [expr {$covered || $full}]]
}
dict for {name entry} $obstructions {
    lassign $entry count covered
    puts $report "RESULT lef obstruction $name boxes $count whole_outline $covered"
}
puts $report "RESULT end"
close $report
