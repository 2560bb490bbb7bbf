# Static IR estimate for a placed design at a planned power

set platform $::env(FLOW_HOME)/platforms/asap7
set total_mw $::env(PLANNED_MW)
# SRAMs as sign-off counts them: the 256x64's Liberty power exceeds its 2.5 mW
# figure and stands.
set sram_mw {fakeram_256x128 4.0 fakeram_256x64 3.29}
set supply 0.70

# Typical corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB_IN)
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl

# M8 and M9 have no resistance in the platform: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power
# The SRAMs take their planned power each. Before the clock tree, each clock
# root drives its whole net alone and would put several mW into one cell, so
# drivers of nets with over 500 pins are set to nothing; the tree's power is
# spread over the cells instead. The other standard cells share the rest of
# the plan in the ratios that a uniform activity gives them: the activity is
# scaled until their total meets the plan, with leakage as the library gives.
estimate_parasitics -placement
set block [ord::get_db_block]
set sram_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        set power [dict get $sram_mw $master]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
        set sram_total [expr {$sram_total + $power}]
    }
}

set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 500} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend roots [[$iterm getInst] getName] }
    }
}
foreach root $roots {
    set_pdnsim_inst_power -inst $root -power 0.0
}

proc cell_power_mw {roots} {
    with_output_to_variable text { report_power }
    set dynamic 0.0
    set leakage 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^(Combinational|Sequential|Clock)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak]} {
            set dynamic [expr {$dynamic + ($internal + $switching) * 1e3}]
            set leakage [expr {$leakage + $leak * 1e3}]
        }
    }
    with_output_to_variable text { report_power -instances [get_cells $roots] }
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S} $line -> internal switching leak total] && [string is double $total]} {
            set dynamic [expr {$dynamic - ($internal + $switching) * 1e3}]
        }
    }
    return [list $dynamic $leakage]
}

# Cell power is linear in the data activity, with the clock pins' share
# fixed, so two settings give the activity that meets the plan.
set cell_target [expr {$total_mw - $sram_total}]
set_power_activity -global -activity 0.1
set low [tcl::mathop::+ {*}[cell_power_mw $roots]]
set_power_activity -global -activity 0.2
set high [tcl::mathop::+ {*}[cell_power_mw $roots]]
set activity [expr {0.1 + 0.1 * ($cell_target - $low) / ($high - $low)}]
set_power_activity -global -activity $activity
lassign [cell_power_mw $roots] dynamic leakage
set cell_total [expr {$dynamic + $leakage}]
puts [format "Power: SRAMs %.1f mW, cells %.1f mW (%.2f mW leakage) at activity %.3f, clock roots %s set to 0, total %.1f mW" \
    $sram_total $cell_total $leakage $activity $roots [expr {$sram_total + $cell_total}]]

# Bumps
# 16 um pads on the 50 um grid of flow/pdn.tcl, centred on the die, VDD and
# VSS alternating; each pad feeds only its own net's straps under it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
proc bump_start {size} {
    set steps [expr {floor(($size - 40.0) / 50.0)}]
    expr {($size - 50.0 * $steps) / 2}
}
set start_x [bump_start $width]
set start_y [bump_start $height]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set path $::env(OUT_DIR)/$net.sources
    set file [open $path w]
    for {set column 0} {$start_x + 50.0 * $column < $width} {incr column} {
        for {set row 0} {$start_y + 50.0 * $row < $height} {incr row} {
            set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net eq $net} {
                puts $file [format "%.1f, %.1f, 16, %.2f" [expr {$start_x + 50.0 * $column}] [expr {$start_y + 50.0 * $row}] $volts]
            }
        }
    }
    close $file
    analyze_power_grid -net $net -vsrc $path -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
