# Timing at global route: setup at the slow corner, hold at the fast one, by unit

# Endpoints within 50 ps of failing, grouped by the first part of the
# register's name
proc report_by_unit {delay corner} {
    set units {}
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 50] {
        set pin [get_full_name [get_property $path endpoint]]
        set unit [lindex [split [string map {\\ ""} $pin] "./"] 0]
        set slack [get_property $path slack]
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 0 $slack]
        }
        lassign [dict get $units $unit] near failing worst
        incr near
        if {$slack < 0} { incr failing }
        dict set units $unit [list $near $failing [expr {min($worst, $slack)}]]
    }
    puts "Endpoints by unit, $delay at corner $corner (within 50 ps, failing, worst slack):"
    dict for {unit figures} $units {
        puts [format "  %-16s %6d %6d %8.1f" $unit {*}$figures]
    }
}

report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_by_unit max slow
report_by_unit min fast
