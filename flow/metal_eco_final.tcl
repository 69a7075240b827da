# Final database of the metal-only ECO, read from the spliced DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}

# The layer resistances that the floorplan stage set, in the units of the Liberty files, are
# kept in the base database but not in its DEF. Without them the timer guesses them, and the
# clock arrived 6 ps later.
source $::env(PLATFORM_DIR)/setRC.tcl
check_placement

write_db $::env(RESULT_DIR)/nht.odb
write_def $::env(RESULT_DIR)/nht.def
write_verilog $::env(RESULT_DIR)/nht.v
