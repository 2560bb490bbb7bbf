# Read-back of the scan-inserted netlist: its chains traced again

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

read_verilog $::env(NETLIST_IN)
link_design akure_mce

source [file join [file dirname [info script]] .. flow write_scan_chains.tcl]
