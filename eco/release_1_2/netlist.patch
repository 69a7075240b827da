# Metal-only change of release 1.2 on the final netlist of release 1.1
# One-shot error injection and revision 0x02 in ID (Biberach-NHT ports and registers,
# sections Registers and Table commands).
# Lines: "use SPARE CELL" takes a spare, "net NAME" adds a net, "connect INSTANCE PIN NET" moves
# a pin onto NET. Inputs of a taken spare that no line connects stay on its tie cell.

# Keep term of the inject registers
# keep = !(command_done & !load), where load = command_done & cmd_read | cfg_reset is the
# read-back load enable (net _053309_, inverted in net13005). Under cfg_reset the registers load
# zero anyway, so keep is low exactly when a row write completes.
use spare_axi_slave_0 NAND2x1_ASAP7_75t_R
net eco_inject_keep
connect spare_axi_slave_0 A _032831_
connect spare_axi_slave_0 B net13005
connect spare_axi_slave_0 Y eco_inject_keep

# Enable A: D = old D & keep
use spare_axi_slave_7 AO22x1_ASAP7_75t_R
net eco_inject_enable_a_d
connect spare_axi_slave_7 A1 _057051_
connect spare_axi_slave_7 A2 eco_inject_keep
connect spare_axi_slave_7 Y eco_inject_enable_a_d
connect u_cfg.inject_enable_a$_DFFE_PP_ D eco_inject_enable_a_d

# Enable B
use spare_table_port_7 AO22x1_ASAP7_75t_R
net eco_inject_enable_b_d
connect spare_table_port_7 A1 _057052_
connect spare_table_port_7 A2 eco_inject_keep
connect spare_table_port_7 Y eco_inject_enable_b_d
connect u_cfg.inject_enable_b$_DFFE_PP_ D eco_inject_enable_b_d

# Entry 0 select, by NAND2 and inverter
use spare_axi_slave_8 NAND2x1_ASAP7_75t_R
use spare_axi_slave_2 INVx2_ASAP7_75t_L
net eco_inject_entry0_n
net eco_inject_entry0_d
connect spare_axi_slave_8 A _053761_
connect spare_axi_slave_8 B eco_inject_keep
connect spare_axi_slave_8 Y eco_inject_entry0_n
connect spare_axi_slave_2 A eco_inject_entry0_n
connect spare_axi_slave_2 Y eco_inject_entry0_d
connect u_cfg.inject_entry[0]$_DFFE_PP_ D eco_inject_entry0_d

# Entry 1 select
use spare_table_port_8 NAND2x1_ASAP7_75t_R
use spare_table_port_2 INVx2_ASAP7_75t_L
net eco_inject_entry1_n
net eco_inject_entry1_d
connect spare_table_port_8 A _053762_
connect spare_table_port_8 B eco_inject_keep
connect spare_table_port_8 Y eco_inject_entry1_n
connect spare_table_port_2 A eco_inject_entry1_n
connect spare_table_port_2 Y eco_inject_entry1_d
connect u_cfg.inject_entry[1]$_DFFE_PP_ D eco_inject_entry1_d

# ID bit 0 drops the ID decode (net _014864_) from its read-data OR
connect _100731_ E spare_low_axi_slave_0

# ID bit 1 gains the ID decode behind its read-data OR (net _055907_)
use spare_axi_slave_1 NOR2x1_ASAP7_75t_R
use spare_axi_slave_10 INVx2_ASAP7_75t_L
net eco_id_bit1_n
net eco_id_bit1
connect spare_axi_slave_1 A _055907_
connect spare_axi_slave_1 B _014864_
connect spare_axi_slave_1 Y eco_id_bit1_n
connect spare_axi_slave_10 A eco_id_bit1_n
connect spare_axi_slave_10 Y eco_id_bit1
connect _103782_ C eco_id_bit1
