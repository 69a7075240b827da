# Netlist for eqcheck: the scan outputs, which the RTL ties low, leave the port list

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
