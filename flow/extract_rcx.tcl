# Extraction of a routed layout with OpenRCX, as the sign-off reads it
# The technology LEF gives the cut layers no resistance, so the kit's via resistances are set
# on the database first (ohms per cut, CUT_RESISTANCE).

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
