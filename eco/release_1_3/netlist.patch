# Metal-only change of release 1.3 on the final netlist of release 1.2
# BVALID and RVALID low in every cycle of a cfg reset, and revision 0x03 in ID (Biberach-NHT ports
# and registers, sections Resets and Registers).
# Lines: "use SPARE CELL" takes a spare, "net NAME" adds a net, "connect INSTANCE PIN NET" moves
# a pin onto NET. Inputs of a taken spare that no line connects stay on its tie cell.

# BVALID = response register & !cfg_reset = NOR2 of the register's inverted output (net _009373_)
# and the synchronized cfg reset (net _009110_), in front of the port buffer
use spare_table_port_1 NOR2x1_ASAP7_75t_R
net eco_bvalid
connect spare_table_port_1 A _009373_
connect spare_table_port_1 B _009110_
connect spare_table_port_1 Y eco_bvalid
connect output19030 A eco_bvalid

# RVALID: the output net of the register's inverter (net19065) has wiring on M5, so it keeps its
# pins, and the inverter takes !register | cfg_reset instead, by NOR2 and inverter. The register's
# own hold term on that net then reads the gated value, which the reset clears anyway.
use spare_bank_6_1 NOR2x1_ASAP7_75t_R
use spare_bank_6_2 INVx2_ASAP7_75t_L
net eco_rvalid
net eco_rvalid_n
connect spare_bank_6_1 A _009374_
connect spare_bank_6_1 B _009110_
connect spare_bank_6_1 Y eco_rvalid
connect spare_bank_6_2 A eco_rvalid
connect spare_bank_6_2 Y eco_rvalid_n
connect _062591_ A eco_rvalid_n

# ID bit 0 takes the ID decode (net _014864_) into its read-data OR again, which release 1.2 had
# moved to the tie net
connect _100731_ E _014864_
