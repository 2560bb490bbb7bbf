# scan_en in its tester window (ps), read after the shift or capture constraints

# The mode constraints hold scan_en by case analysis. Here it is timed as the
# tester drives it at a change of mode: no earlier than 3 ns after a scan_clk
# rising edge, once every delayed group has taken that edge, and settled by
# 4 ns. The earliest change can be moved for a test of the check.
if {![info exists ::scan_en_earliest]} {
    set ::scan_en_earliest 3000
}

unset_case_analysis [get_ports scan_en]
set scan_en_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_en_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_en_edge -min $::scan_en_earliest [get_ports scan_en]
