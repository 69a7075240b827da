# Global placement of nht, scan stitching and spare cells

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/scan.tcl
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

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_OFFSET_GROUP) \
    $::env(ASYNC_RESETS) $::env(SCAN_BAND)

# Spare cells
# They come after the chains, so that no spare flop joins one.
source [file dirname [info script]]/spares.tcl

write_db $::env(RESULT_DIR)/global_place.odb
write_def $::env(RESULT_DIR)/global_place.def
write_verilog $::env(RESULT_DIR)/global_place.v
