# Grade nht16_1250: nht16 at 1,250 MHz, on nht16's outline and pins
# Settings that differ from the base's; the stage scripts are the same.

NHT_BUILD := build/nht16_1250
NUM_BANKS := 16
DESIGN_FILE := nht16_1250/design.json
SDC_FUNC := constraints/nht16_1250_func.sdc

# Outline
# nht16's, so that either grade drops into the same place on the chip.
DIE_AREA := 0 0 342.360 215.460
CORE_AREA := 1.998 1.890 340.362 213.570
MACRO_EDGE_GAP := 4

# Spare cells
SPARE_COUNT := 935

# Release
# Version 3.0 is the metal-only change of revision 3 on the grade's layout of run 52, as for
# nht16 (flow/release.mk). make grade_base compares that layout's DEF with the signed-off one.
RELEASE_DIR := eco/version_3_0
RELEASE_BUILD := build/nht16_1250_3_0
METAL_BASE_DB = $(FINAL_DB)
METAL_BASE_DEF = $(FINAL_DEF)
METAL_BASE_CHECK = $(NHT_BUILD)/checks/grade_base.log
GRADE_BASE_DIGEST := nht16_1250/base_def.sha256
RELEASE_RTL_PATCHES := eco/release_1_3/rtl.patch
RELEASE_PATCHED_FILE := nht16/rtl/nht_cfg.sv
RELEASE_PROOF_PATCHES = $(RELEASE_PATCH)
RELEASE_CHECKS :=

# Routing
# As nht16 (runs 33 and 39)
ROUTE_ADJUSTMENTS := M2-M3 0.30 M4 0.20 M5 0.05 M6 0 M7 0.05

# Clock tree
# As nht16: the tree builder copies the reorder-buffer slot gates (runs 33, 36 and 39).
CLOCK_GATE_COPIES := 1
CLOCK_TREE_HOOK := tools/clock_tree_copies.tcl

# Extraction of the routed database
# The ECO repairs on OpenRCX's extraction, which sign-off reads. On nht16 2.1 the router's own
# extraction read the worst routed setup 7 ps better than sign-off (runs 48 and 51).
ROUTED_EXTRACTION := rcx

# Simulation
# The testbench runs the grade's clock, so that the workload's figures in ns are the grade's.
SIM_PERIOD_NS := 0.800

# Pins
# The floorplan places the pins by the same rules on the same outline as nht16's, and the target
# checks compare the grade's LEF view with nht16's committed one.
PIN_REFERENCE := views/nht16.lef

# Continuous integration
# The grade runs the flow through placement, the equivalence proof and the early sign-off.
CI_FUNCTION := 0

# Skew schedule
# The grade's part of doc/skew_schedule.rst, measured on its final layout with sign-off's
# parasitics as for nht16
SKEW_PART_TITLE := Grade nht16_1250
