# Constraints of nht in one mode, written flat for the chip

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc $::env(VIEW_SDC)
