# Detailed placement and timing repair of nht

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Clock muxes and gates stay the kit's SLVT cells of the RTL
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Skew schedule
# The offsets that the clock tree will build stand here as ideal latencies, so that placement and
# repair already time the credit registers late.
source [file dirname [info script]]/clock_groups.tcl
dict for {pin offset} [scheduled_offsets] {
    set_clock_latency $offset [get_pins $pin]
}
estimate_parasitics -placement

# Ports and limits
# scan_clk drives only the two clock muxes, so buffer_ports passes it by; every port that switches
# gets a buffer of its own.
buffer_ports
insert_buffer -net [get_name [get_nets -of_objects [get_ports scan_clk]]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_clock_port -net_name scan_clock_port
# scan_en is held by case analysis, so its tree of some ten thousand loads is only built with -case_ports.
repair_design -case_ports

# Legal placement
detailed_placement
estimate_parasitics -placement

# Setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

source [file dirname [info script]]/report_groups.tcl
report_groups

write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
write_verilog $::env(RESULT_DIR)/place.v
