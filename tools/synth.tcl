# Synthesis of nht at the slow corner

set_thread_count $::env(THREADS)

# Libraries
# The first file sets the time unit, so the cell libraries (ps) come before the SRAM's (ns).
read_liberty $::env(LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
# Sign-off pairs the netlist's registers with the RTL's by name and stored value, so none is
# merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Kit cells of the wrappers
# The clock muxes and gates stay as instantiated, also where a gate's enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_SL"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == AO22x2_ASAP7_75t_SL"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == INVx2_ASAP7_75t_SL"]

synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_design_area
report_cell_usage
write_netlist $::env(SYNTH_DIR)/nht_synth.v
