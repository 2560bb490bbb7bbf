# Synthesis of akure_mce at the slow corner, run as: gatesyn tools/synth.tcl OUT_DIR

set project [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count 8

# Libraries
# The first file sets the time unit (ps), so the SRAMs' views (ns) come last.
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Barred cells
# The platform's list, plus every flop that has no scan twin: the layout
# swaps each DFFHQN for the SDFH of the same drive after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Registers
# Every register keeps its name and polarity so that the sign-off RTL check
# and the equivalence checker pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Design
read_rtl -top akure_mce [lsort [glob $project/rtl/*.sv]]
read_sdc -read_dir /opt/signoff $project/constraints/func.sdc

# High effort, because medium effort missed setup by 175 ps after placement
# on the same RTL and high effort by 106 ps, for 0.05% more area.
synthesize -effort high -stages $out/stages

# Results
report_results
report_checks -path_count 20 -format end
report_checks -path_count 3
report_cell_usage -flat
write_netlist $out/akure_mce.v
