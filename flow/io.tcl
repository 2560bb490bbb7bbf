# Pin regions by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 201 "no port matches $patterns"
    }
    return $names
}

proc pin_region {edge from to patterns} {
    set_io_pin_constraint -pin_names [ports_matching $patterns] \
        -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# Host intake and host ack, west upper two thirds
pin_region left [expr {$height / 3}] $height {host_*}

# Pass-through, west lower third in and east lower third out
pin_region left 0 [expr {$height / 3}] {pass_in*}
pin_region right 0 [expr {$height / 3}] {pass_out*}

# Cache write port, east upper part
pin_region right [expr {0.55 * $height}] $height {cache_wr_*}

# Replay descriptors, east middle
pin_region right [expr {$height / 3}] [expr {0.55 * $height}] {replay_*}

# Link transmit and receive, north
pin_region top 0 $width {link_*}

# AXI4-Lite, failover, clocks, resets and test, south centre
pin_region bottom [expr {0.2 * $width}] [expr {0.8 * $width}] \
    {s_axi_* failover_* clk aclk scan_clk rst_n aresetn por_n scan_mode scan_en scan_in* scan_out*}
