# Constraints of nht in one mode, written flat for the chip

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The view must carry the level's own clocks.
source [file join [file dirname [info script]] .. checks clock_periods.tcl]
set wrong [check_clock_periods]
if {[llength $wrong]} {
    puts "ERROR: [join $wrong {; }]"
    exit 1
}

write_sdc $::env(VIEW_SDC)
