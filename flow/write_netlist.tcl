# Netlist of a saved stage, for the equivalence check

read_db $::env(ODB_IN)

# Until the chains are stitched, each open SI of this copy goes to scan_en,
# which the check holds at 0; the checker refuses open inputs.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tied 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
        $si connect $scan_enable
        incr tied
    }
}
puts "Open SI pins tied to scan_en: $tied"

write_verilog $::env(VERILOG_OUT)
