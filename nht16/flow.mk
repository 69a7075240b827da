# Derivative nht16: sixteen banks and the whole 8,192-entry table on an outline of its own
# Settings that differ from the base's; the stage scripts are the same.

NHT_BUILD := build/nht16
NUM_BANKS := 16
DESIGN_FILE := nht16/design.json

# Outline
# Fixed at the derivative's RTL freeze: the outline that the floorplan stage drew around the
# frozen netlist at 46% utilization, 1.6 times wider than tall, on whole rows and sites 2 um
# inside the die (the plan, Derivative nht16).
DIE_AREA := 0 0 342.360 215.460
CORE_AREA := 1.998 1.890 340.362 213.570
# The south row stands 4 um above the core's edge. At the base's 1.5 um the wires that pass
# under its last SRAM to the crossbar overflowed global routing there; the core has 43 um of
# height beyond the two rows.
MACRO_EDGE_GAP := 4

# Spare cells
# One percent of the placed cells: the base placed 1.41 cells for each synthesized one, which
# gives some 93,500 from the 66,344 of the first synthesis at sixteen banks.
SPARE_COUNT := 935

# Skew schedule
# The credit offset stays at the base's 30 ps. Placed without it, the 16-bank hash reached the
# credit registers with +3.9 ps at SS, and the base lost 21 ps on that path from placement to
# the routed layout (the plan, Derivative nht16).

# Release
# Version 2.2 is the metal-only change of revision 3 on the final layout of version 2.1, with
# release 1.3's RTL patch on the derivative's register block (flow/release.mk). Sign-off and the
# target checks read its patched copy, its synthesis and its layout. CI builds no final layout
# of the derivative, so the netlist patch is proved by make release_equiv and sign-off.
RELEASE_DIR := eco/version_2_2
RELEASE_BUILD := build/nht16_2_2
METAL_BASE_DB = $(FINAL_DB)
METAL_BASE_DEF = $(FINAL_DEF)
METAL_BASE_CHECK = $(NHT_BUILD)/checks/release_2_1.log
RELEASE_RTL_PATCHES := eco/release_1_3/rtl.patch
RELEASE_PATCHED_FILE := nht16/rtl/nht_cfg.sv
RELEASE_PROOF_PATCHES = $(RELEASE_PATCH)
RELEASE_CHECKS :=

# Routing
# Every result bus of a row crosses the row's last SRAM on M6, some 960 wires over its 84 um,
# against 720 at most in the base. With a tenth of M5 to M7 kept back, a few gcells over the
# last SRAMs were one track over at global routing while detailed routing found room, so half
# of that is kept back here (run 33). With the clock gates copied, the edges that stayed over
# lay on M6 at the faces of the last SRAMs, where 5% takes the ninth track of a gcell. M6 holds
# no pin of a cell or an SRAM, and detailed routing had no violation on M5 to M7 in any pass, so
# nothing is kept back on M6 (run 39).
ROUTE_ADJUSTMENTS := M2-M3 0.30 M4 0.20 M5 0.05 M6 0 M7 0.05

# Clock tree
# The reorder-buffer slot gates clock registers spread over the crossbar, and with every gate
# kept as built they needed two or three tree levels below them, which missed the 350 ps
# insertion-delay limit (runs 33 and 36). The tree builder copies such gates here.
CLOCK_GATE_COPIES := 1
# The tree builder's hook for copied gates also resizes the buffers that the copies' test
# enables get, and repairs the scan_en tree above them (run 39).
CLOCK_TREE_HOOK := tools/clock_tree_copies.tcl

# Power recovery
# Release 2.1 gives cells with spare setup slack on the routed database of release 2.0 a slower
# threshold flavour, keeping the ECO's setup margin (flow/recover.tcl).
POWER_RECOVERY := 1

# Release 2.1
# make release_2_1 compares the final DEF with the one that was signed off, which version 2.2
# changes in metal.
RELEASE_2_1_DIGEST := nht16/release_2_1.sha256

# Release 2.0
# Its final layout is the fill on the ECO's database, without the recovery. make release_2_0
# rebuilds it beside release 2.1 and compares its DEF with the one that was signed off.
RELEASE_2_0_DIGEST := nht16/release_2_0.sha256
RELEASE_2_0_DIR := $(NHT_BUILD)/release_2_0
