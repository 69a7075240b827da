# Abstract, netlist and parasitics of nht for the chip

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Abstract
# Wires and grid cover every layer from M1 to M9 across the die, so each layer is closed over the
# whole die rather than written shape by shape.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/nht.lef

# Netlist
# Fill and tap cells have no Liberty view, so they are left out for the chip's timing.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VIEWS_DIR)/nht.v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/nht_ss.spef
