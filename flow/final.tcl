# Fill and final database of nht

read_db $::env(INPUT_DB)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULT_DIR)/nht.odb
write_def $::env(RESULT_DIR)/nht.def
write_verilog $::env(RESULT_DIR)/nht.v
