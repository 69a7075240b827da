# Timing of the routed nht in one mode at one corner, on extracted parasitics

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after extraction.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/report_groups.tcl
report_groups
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
