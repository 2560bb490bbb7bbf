# Scan flops: every plain flop becomes its scan twin (chains are stitched after placement)

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 101 "scan_en has no net in the design"
}

# DFFHQNx1 to x3 have SDFHx1 to x3 as twins, with the same D, CLK and QN pins.
# odb swaps masters only between cells with equal pins, so each flop is
# removed and made again under its own name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 102 "[$master getName] has no scan twin $twin_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

# No plain flop may be left behind: it could not join a chain.
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    utl::error FLW 103 "$plain flops have no scan twin"
}
puts "Scan swap: $swapped flops now scan flops, SI left open until the chains are stitched"
