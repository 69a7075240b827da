# Metal-only change of version 2.2 of nht16 on the final netlist of version 2.1
# BVALID and RVALID low in every cycle of a cfg reset, and revision 0x03 in ID, as release 1.3
# (Biberach-NHT ports and registers, sections Resets and Registers).
# Lines: "use SPARE CELL" takes a spare, "net NAME" adds a net, "connect INSTANCE PIN NET" moves
# a pin onto NET. Inputs of a taken spare that no line connects stay on its tie cell.
# A net whose wiring reaches M5 or above must keep its pins, since the change is held to M1 to
# M4, so the gates take local copies of the cfg reset and the ID decode.

# BVALID = response register & !cfg_reset, an AO22 as an AND2 of the register's output (net
# net24464) and a copy of the synchronized cfg reset, active low (net _024942_), in front of the
# port buffer
use spare_table_port_23 AO22x1_ASAP7_75t_R
net eco_bvalid
connect spare_table_port_23 A1 net24464
connect spare_table_port_23 A2 _024942_
connect spare_table_port_23 Y eco_bvalid
connect output24464 A eco_bvalid

# RVALID: the register's inverter drives a net with wiring on M5 (net24499), so that net keeps
# its pins, and the inverter takes !(register & !cfg_reset) instead: a NAND2 with both inputs on
# the register's inverted output (net _009991_) gives the register, and an AOI21 with its OR
# input tied gives the NAND of it and the reset copy. The register's own hold term on net24499
# then reads the gated value, which the reset clears anyway.
use spare_table_port_24 NAND2x1_ASAP7_75t_R
use spare_table_port_20 AOI21x1_ASAP7_75t_R
net eco_rvalid_register
net eco_rvalid_n
connect spare_table_port_24 A _009991_
connect spare_table_port_24 B _009991_
connect spare_table_port_24 Y eco_rvalid_register
connect spare_table_port_20 A1 eco_rvalid_register
connect spare_table_port_20 A2 _024942_
connect spare_table_port_20 Y eco_rvalid_n
connect _071509_ A eco_rvalid_n

# ID bit 0 gains the ID decode behind its read-data OR (net _065392_): a NAND2 of the inverted OR
# and the inverted decode (net _019569_)
use spare_table_port_10 INVx2_ASAP7_75t_L
use spare_table_port_16 NAND2x1_ASAP7_75t_R
net eco_id_bit0_n
net eco_id_bit0
connect spare_table_port_10 A _065392_
connect spare_table_port_10 Y eco_id_bit0_n
connect spare_table_port_16 A eco_id_bit0_n
connect spare_table_port_16 B _019569_
connect spare_table_port_16 Y eco_id_bit0
connect _121545_ A1 eco_id_bit0
