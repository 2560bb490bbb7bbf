# Flat, bit-level netlist of the RTL for scripts/check_reset_reach.py
# Run as: RTL_FILES="..." TOP=akure_mce OUT=file.json yosys -c tools/reset_reach.tcl
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz} {
    yosys read_liberty -lib $nldm/asap7sc7p5t_$lib
}
yosys read_liberty -lib $nldm/fakeram_256x128.lib
yosys read_liberty -lib $nldm/fakeram_256x64.lib

yosys read_slang --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
yosys hierarchy -top $::env(TOP)
yosys proc

# Flops take the names of their registers before the hierarchy goes.
yosys rename -wire t:\$dff
yosys flatten
yosys opt_clean
yosys techmap t:\$dff %n
yosys opt_clean
yosys write_json $::env(OUT)
