# Netlist for eqcheck: the scan outputs, which the RTL ties low, leave the port list
# The netlist patches of metal-only changes in ECO_PATCHES are applied first, in order.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {[info exists ::env(ECO_PATCHES)]} {
    source flow/netlist_patch.tcl
    foreach patch $::env(ECO_PATCHES) {
        apply_netlist_patch $block $patch $::env(SPARE_MIX)
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
