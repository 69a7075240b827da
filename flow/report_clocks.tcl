# Clock tree and cell budget of the routed nht on extracted parasitics

read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/clock_groups.tcl
report_clock_tree $::env(RESULT_DIR)/clocks.txt
report_cell_budget $::env(RESULT_DIR)/cells.txt
