# Final database of the metal-only ECO, read from the spliced DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
check_placement

write_db $::env(RESULT_DIR)/nht.odb
write_def $::env(RESULT_DIR)/nht.def
write_verilog $::env(RESULT_DIR)/nht.v
