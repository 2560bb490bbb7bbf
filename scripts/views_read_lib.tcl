# Read-back of one corner's Liberty view

read_liberty $::env(LIB_IN)

set cells [get_lib_cells -quiet */*]
set report [open $::env(REPORT_OUT) w]
puts $report "RESULT lib cells [llength $cells]"
set cell [get_lib_cells -quiet */akure_mce]
if {[llength $cell] != 1} {
    utl::error FLW 711 "$::env(LIB_IN) has no single cell akure_mce"
}
puts $report "RESULT lib library [get_name [$cell liberty_library]] cell [get_name $cell]"

# Arcs by role, and the pins that they start or end on
set roles {}
set constrained {}
set driven {}
foreach arc_set [$cell timing_arc_sets] {
    set role [string map {" " _} [$arc_set role]]
    dict incr roles $role
    set to [get_name [$arc_set to]]
    set from [get_name [$arc_set from]]
    if {[regexp {^(setup|hold)} $role]} { dict set constrained $to 1 }
    if {[regexp {^(Reg_Clk_to_Q|combinational|Latch)} $role]} { dict set driven $to 1 }
}
dict for {role count} $roles {
    puts $report "RESULT lib arcs $role $count"
}

# Bit pins, with what each one carries
set pins [open $::env(PINS_OUT) w]
set bits 0
foreach port [get_lib_pins -quiet [get_name $cell]/*] {
    set name [get_name $port]
    set direction [get_property $port direction]
    set timed [expr {[dict exists $constrained $name] ? "check" : [dict exists $driven $name] ? "arc" : "none"}]
    puts $pins "$name $direction $timed"
    incr bits
}
close $pins
puts $report "RESULT lib pins $bits"
puts $report "RESULT end"
close $report
