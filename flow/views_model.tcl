# Timing model of nht at one corner

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(TOP) $::env(MODEL_FILE)
