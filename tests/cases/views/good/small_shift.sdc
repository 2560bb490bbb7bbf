# Shift-mode constraints of the small scan netlist case
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 1000 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]
