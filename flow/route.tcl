# Global and detailed routing of nht

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Global route
# The router writes a congestion report only where it finds overflow, so an old one goes first.
file delete $::env(RESULT_DIR)/congestion.rpt $::env(RESULT_DIR)/congestion_repaired.rpt
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/report_groups.tcl
report_groups

# Repair on global routes
# The routes of the result buses are longer than the placement estimated, so setup and then hold
# are repaired once more, and the touched nets routed again. Slew keeps a margin, because
# sign-off's extraction read four pins 0.6 ps over a 320 ps limit that the flow's met (run 24).
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_groups
write_db $::env(RESULT_DIR)/global_route.odb

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing to repair.
check_antennas

# Detailed route
detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -verbose 1
check_antennas

write_db $::env(RESULT_DIR)/route.odb
write_def $::env(RESULT_DIR)/route.def
