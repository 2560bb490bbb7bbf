# LEF abstract and Verilog netlist of a saved stage

read_db $::env(ODB_IN)
write_abstract_lef $::env(LEF_OUT)
write_verilog $::env(VERILOG_OUT)
