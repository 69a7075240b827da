rtl/nht_secded_pkg.sv
rtl/nht_secded_enc.sv
rtl/nht_secded_dec.sv
rtl/nht_sync.sv
rtl/nht_clock_mux.sv
rtl/nht_clock_gate.sv
rtl/nht_sram.sv
rtl/nht_bank_queue.sv
rtl/nht_bank_arbiter.sv
rtl/nht_bank.sv
rtl/nht_ingress.sv
rtl/nht_rob.sv
rtl/nht_table_counter.sv
rtl/nht_table_port.sv
rtl/nht_cfg.sv
rtl/nht_top.sv
tb/models/asap7_cells.v
tb/models/fakeram_256x128.v
tb/nht_model.sv
tb/nht_tb.sv
