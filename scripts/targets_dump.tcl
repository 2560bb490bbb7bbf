# Cells, pins and core of a saved stage, one record a line, for check_targets.py

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]

# Core
set core [$block getCoreArea]
puts $out [format "core %.4f %.4f %.4f %.4f" [expr {[$core xMin] / $scale}] [expr {[$core yMin] / $scale}] \
    [expr {[$core xMax] / $scale}] [expr {[$core yMax] / $scale}]]

# Ports
proc net_name {net} {
    if {$net eq "NULL"} {
        return "-"
    }
    return [$net getName]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $out "port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]"
}

# Cells with their signal pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    set line [format "cell %s %s %s %.5f" [$inst getName] [$master getName] [$master getType] $area]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        append line " [[$iterm getMTerm] getName]:[$iterm getIoType]:[net_name [$iterm getNet]]"
    }
    puts $out $line
}

# check_targets.py takes a dump without this line as cut short.
puts $out "end"
close $out
