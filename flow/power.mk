# Power of the released layout by group, unit and corner
# The activity is the workload's, as sign-off simulated it on the final netlist, and the
# parasitics are sign-off's extraction. A sign-off run of the level, whole or `--only power`,
# writes both: POWER_SIGNOFF names its folder. ASAP7 has one set of extraction rules, and
# sign-off's SS, TT and FF files are the same, so the SS file serves every corner.

POWER_DB ?= $(RELEASE_DB)
POWER_DIR ?= $(RELEASE_BUILD)/power
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)
POWER_CORNERS := ss tt ff
POWER_LIBS_ss := $(LIB_FILES)
POWER_LIBS_tt := $(subst _SS_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS)
POWER_LIBS_ff := $(FAST_LIB_FILES)
# The specification's allowance for each SRAM, which sign-off adds to the Liberty's power
SRAM_ALLOWANCE_MW := 4.0

.PHONY: power

power: $(POWER_DIR)/power.txt

$(POWER_DIR)/%.tsv: $(POWER_DB) $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/parasitics/SS.spef flow/report_power.tcl
	@mkdir -p $(@D)
	$(call run_logged,INPUT_DB=$(POWER_DB) CORNER_LIB_FILES="$(POWER_LIBS_$*)" CORNER=$* \
	    SPEF_FILE=$(POWER_SIGNOFF)/parasitics/SS.spef SDC_FILE=$(SDC_FUNC) \
	    ACTIVITY_FILE=$(POWER_SIGNOFF)/activity/activity.tcl POWER_FILE=$@.part PINS_FILE=$(@D)/pins_$*.tsv \
	    $(PNR_CMD) flow/report_power.tcl,$(@D)/power_$*.log)
	mv $@.part $@

$(POWER_DIR)/power.txt: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner).tsv) $(POWER_SIGNOFF)/report.json flow/power_groups.py
	python3 flow/power_groups.py --signoff-report $(POWER_SIGNOFF)/report.json $(POWER_DIR)/pins_ss.tsv $(foreach corner,$(POWER_CORNERS),$(corner)=$(POWER_DIR)/$(corner).tsv) \
	    --main ss --macro-mw $(MACRO_MASTER)=$(SRAM_ALLOWANCE_MW) \
	    --title "Power of $(DESIGN), $(notdir $(POWER_DB)) ($$(sha256sum $(POWER_DB:.odb=.def) | cut -c 1-8) DEF), activity and parasitics of $(POWER_SIGNOFF)" \
	    --out $@
