# Metal-only change of version 3.0 of nht16_1250 on the grade's final netlist of run 52
# BVALID and RVALID low in every cycle of a cfg reset, and revision 0x03 in ID, as release 1.3
# (Biberach-NHT ports and registers, sections Resets and Registers).
# Lines: "use SPARE CELL" takes a spare, "net NAME" adds a net, "connect INSTANCE PIN NET" moves
# a pin onto NET. Inputs of a taken spare that no line connects stay on its tie cell.
# A net whose wiring reaches M5 or above must keep its pins, since the change is held to M1 to
# M4, so the gates take local copies of the cfg reset and the ID decode.

# A copy of the synchronized cfg reset, active low, from the nearest copy active high (net
# net34718)
use spare_table_port_26 INVx2_ASAP7_75t_L
net eco_cfg_reset_n
connect spare_table_port_26 A net34718
connect spare_table_port_26 Y eco_cfg_reset_n

# BVALID = response register & !cfg_reset, an AO22 as an AND2 of the register's output (net
# net25485) and that copy, in front of the port buffer
use spare_table_port_23 AO22x1_ASAP7_75t_R
net eco_bvalid
connect spare_table_port_23 A1 net25485
connect spare_table_port_23 A2 eco_cfg_reset_n
connect spare_table_port_23 Y eco_bvalid
connect output25485 A eco_bvalid

# RVALID, from net net25520, by NAND2 and a NOR2 with both inputs on its output as the inverter
use spare_table_port_24 NAND2x1_ASAP7_75t_R
use spare_table_port_25 NOR2x1_ASAP7_75t_R
net eco_rvalid_n
net eco_rvalid
connect spare_table_port_24 A net25520
connect spare_table_port_24 B eco_cfg_reset_n
connect spare_table_port_24 Y eco_rvalid_n
connect spare_table_port_25 A eco_rvalid_n
connect spare_table_port_25 B eco_rvalid_n
connect spare_table_port_25 Y eco_rvalid
connect output25520 A eco_rvalid

# ID bit 0 gains the ID decode behind its read-data OR (net _017253_): a NAND2 of the inverted OR
# and the inverted decode (net _017233_)
use spare_table_port_10 INVx2_ASAP7_75t_L
use spare_table_port_16 NAND2x1_ASAP7_75t_R
net eco_id_bit0_n
net eco_id_bit0
connect spare_table_port_10 A _017253_
connect spare_table_port_10 Y eco_id_bit0_n
connect spare_table_port_16 A eco_id_bit0_n
connect spare_table_port_16 B _017233_
connect spare_table_port_16 Y eco_id_bit0
connect _119498_ A1 eco_id_bit0
