# LEF abstract and Verilog netlist of a saved stage

read_db $::env(ODB_IN)

# Every layer with shapes is closed over the whole outline. Signals use M1 to
# M7 and the block's own grid fills M8 and M9, so the chip has no room there,
# and a bloated abstract would leave gaps that a router could take.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# Fill, decap and tap cells have no Liberty and no function, so the netlist
# leaves them out, as the flow's own final netlist does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
puts "Cells left out of the netlist: [llength $physical_only] masters"
write_verilog -remove_cells $physical_only $::env(VERILOG_OUT)
