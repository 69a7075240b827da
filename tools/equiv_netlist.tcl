# Netlist for eqcheck: the scan outputs, which the RTL ties low, leave the port list
# With ECO_PATCH set, the netlist patch of a metal-only ECO is applied first.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source flow/netlist_patch.tcl
    apply_netlist_patch $block $::env(ECO_PATCH) $::env(SPARE_MIX)
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
