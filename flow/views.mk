# Hand-off views of each level for chip integration

# Layout of the views
# Every level hands off its release, the metal-only change on its final layout.
VIEWS_DB ?= $(RELEASE_DB)
VIEWS_DEF ?= $(RELEASE_DEF)
VIEWS_GDS ?= $(RELEASE_GDS)
VIEWS_DIR ?= $(RELEASE_BUILD)/views

# File names carry the level (nht.lef, nht16_ss.lib), and the libraries the level and corner
# (nht16_top_ss). The cell in every view is the netlist's top module.
VIEWS_NAME := $(DESIGN)
VIEWS_COMMAND := make $(if $(filter-out nht,$(DESIGN)),DESIGN=$(DESIGN) )views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Libraries of each corner
# The SRAM has one Liberty view, typical only, which serves all three corners. The constraints
# derate its delays by 10% instead.
VIEW_LIBS_ss := $(LIB_FILES)
VIEW_LIBS_tt := $(subst _SS_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS)
VIEW_LIBS_ff := $(FAST_LIB_FILES)

# Estimates
# At 1 the timing models mark each arc whose path starts or ends at an SRAM pin as an estimate.
# Release 1.2 was handed off without the marks, and its committed models stay as they were.
MARK_ESTIMATES ?= $(if $(filter nht,$(DESIGN)),0,1)

# Leakage
# At 1 each timing model carries the block's leakage power at its corner, and the check reads it
# back. Release 1.2 was handed off without it, and its committed models stay as they were.
MODEL_LEAKAGE ?= $(if $(filter nht,$(DESIGN)),0,1)

VIEW_LIB_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEW_LIB_FILES) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)

# Layers of the abstract
# Signals route on M1 to M7, which the abstract closes over the whole block. The power grid's
# straps on M8 and M9 are the supply pins, and those layers stay open around them.
OBSTRUCTED_LAYERS := M1 M2 M3 M4 M5 M6 M7
SUPPLY_PIN_LAYERS := M8 M9

# Agreement of the models' arcs with the layout's own timing, in ps
# The models' hold times for a few req_index bits came out a few ps above the layout's, and
# every other arc within about 1 ps. A model without parasitics or derates misses by 25 ps and more.
ARC_TOLERANCE := 8

# Inputs that func mode leaves untimed: the protection types and write strobes that the AXI
# slave never reads, the scan controls under case analysis and the scan clock. The resets have
# no hold check, since they are asynchronous.
UNCHECKED_INPUTS := axi_awprot axi_arprot axi_wstrb scan_en scan_mode scan_clk
NO_HOLD_INPUTS := core_rst_n cfg_rst_n

LIBERTY_CHECK_CMD ?= sta -no_splash -exit

# Committed copies for chip integration
VIEWS_COMMITTED := views
COMMITTED_VIEWS := $(VIEWS_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_NAME)_$(corner).lib)

.PHONY: views views_commit views_check_copy

views: $(VIEW_FILES) $(VIEWS_RUN)/check.log
	@grep -vE '^(read |generated-by|\[(INFO|WARNING))' $(VIEWS_RUN)/check.log

# Layout
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and extraction
$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS_RUN)
	$(call run_logged,INPUT_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_COMMAND="$(VIEWS_COMMAND)" \
	    PHYSICAL_CELLS="$(FILL_CELLS) $(TAP_CELL)" SUPPLY_PIN_LAYERS="$(SUPPLY_PIN_LAYERS)" \
	    $(PNR_CMD) flow/views.tcl,$(VIEWS_RUN)/views.log)

# ASAP7 has one set of extraction rules, so one extraction serves every corner. The TT and FF
# files are hard links to the SS one.
$(VIEWS_DIR)/$(VIEWS_NAME)_tt.spef $(VIEWS_DIR)/$(VIEWS_NAME)_ff.spef: $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef
	ln -f $< $@

# Timing models
# OpenROAD's write_timing_model counts the driving cell of the clock port into the arcs (about
# 8 ps on this block), which the chip then counts a second time behind its own clock driver. The
# models are written from a copy of the functional constraints without set_driving_cell. The
# router's writer gave the same SS model with and without it.
$(VIEWS_RUN)/model_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# $< without set_driving_cell, for write_timing_model"; \
	    grep -v '^[[:space:]]*set_driving_cell' $<; } > $@

# Each corner is written in a session of its own. With several corners loaded, the fast model
# takes values of the slow corner (OpenROAD the clock-to-output, the router the minimum period).
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef $(VIEWS_RUN)/model_func.sdc flow/views_model.tcl
	$(call run_logged,INPUT_DB=$(VIEWS_DB) CORNER_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef \
	    SDC_FILE=$(VIEWS_RUN)/model_func.sdc MODEL_NAME=$(VIEWS_NAME)_top_$* MODEL_CORNER=$* MODEL_FILE=$@ \
	    VIEWS_COMMAND="$(VIEWS_COMMAND)" MARK_ESTIMATES=$(MARK_ESTIMATES) MODEL_LEAKAGE=$(MODEL_LEAKAGE) \
	    $(PNR_CMD) flow/views_model.tcl,$(VIEWS_RUN)/model_$*.log)

# The layout's own timing at the ports, one session for each corner, for the check of the
# models. Its SDC drops the port budgets, which the script sets at the clock edge.
$(VIEWS_RUN)/reference_func.sdc: $(VIEWS_RUN)/model_func.sdc
	{ echo "# $< without port budgets, for the check of the timing models"; \
	    grep -vE '^[[:space:]]*set_(input|output)_delay' $<; } > $@

$(VIEWS_RUN)/reference_%.txt: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef $(VIEWS_RUN)/reference_func.sdc \
    flow/views_reference.tcl
	$(call run_logged,INPUT_DB=$(VIEWS_DB) CORNER_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef \
	    SDC_FILE=$(VIEWS_RUN)/reference_func.sdc REFERENCE_FILE=$@ \
	    $(PNR_CMD) flow/views_reference.tcl,$(VIEWS_RUN)/reference_$*.log)

# Constraints, written out flat with the port budgets resolved on this layout, from the level's
# own constraints of each mode
$(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc: $(SDC_FUNC)
$(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc: $(SDC_SHIFT)
$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef flow/views_sdc.tcl checks/clock_periods.tcl
	$(call run_logged,INPUT_DB=$(VIEWS_DB) SPEF_FILE=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef SDC_FILE=$(MODE_SDC_$*) \
	    VIEW_SDC=$@ $(PNR_CMD) flow/views_sdc.tcl,$(VIEWS_RUN)/sdc_$*.log)

# Read-back checks
# The router reads the abstract back against the floorplan's pin rules, and OpenSTA the models,
# whose ports must match the netlist and the abstract, and whose arcs the layout's own timing.
VIEW_REFERENCES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/reference_$(corner).txt)
CHECK_INPUTS := $(VIEW_FILES) $(VIEW_REFERENCES) $(VIEWS_RUN)/model_func.sdc \
    flow/views_check_lef.tcl flow/views_check_lib.tcl flow/views_check_leakage.tcl

# Leakage of the models, one OpenSTA session each. With several corners loaded, OpenSTA's power
# report gave the first model's leakage for whichever corner was asked first, and zero for the rest.
define check_leakage
	status=0; for lib in $(1); do VIEW_LIB=$$lib CHECK_DIR=$(VIEWS_RUN) \
	    $(LIBERTY_CHECK_CMD) flow/views_check_leakage.tcl || status=1; done > $(2) 2>&1; \
	    [ $$status = 0 ] || { tail -30 $(2); exit 1; }
endef

define check_views
	@rm -f $(3) $(3).part $(3).lib $(3).leakage
	$(call run_logged,VIEW_LEF=$(1) DIE_DEF=$(VIEWS_DEF) PIN_LIST=$(VIEWS_RUN)/lef_pins.txt \
	    OBSTRUCTED_LAYERS="$(OBSTRUCTED_LAYERS)" SUPPLY_PIN_LAYERS="$(SUPPLY_PIN_LAYERS)" \
	    $(PNR_CMD) flow/views_check_lef.tcl,$(3).part)
	$(call run_logged,VIEW_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v PIN_LIST=$(VIEWS_RUN)/lef_pins.txt \
	    VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBS="$(2)" VIEW_REFERENCES="$(VIEW_REFERENCES)" \
	    MODEL_SDC=$(VIEWS_RUN)/model_func.sdc ARC_TOLERANCE=$(ARC_TOLERANCE) CHECK_DIR=$(VIEWS_RUN) \
	    UNCHECKED_INPUTS="$(UNCHECKED_INPUTS)" NO_HOLD_INPUTS="$(NO_HOLD_INPUTS)" \
	    $(LIBERTY_CHECK_CMD) flow/views_check_lib.tcl,$(3).lib)
	cat $(3).lib >> $(3).part && rm $(3).lib
	$(if $(filter 1,$(MODEL_LEAKAGE)),$(call check_leakage,$(2),$(3).leakage))
	$(if $(filter 1,$(MODEL_LEAKAGE)),cat $(3).leakage >> $(3).part && rm $(3).leakage)
	mv $(3).part $(3)
endef

$(VIEWS_RUN)/check.log: $(CHECK_INPUTS)
	$(call check_views,$(VIEWS_DIR)/$(VIEWS_NAME).lef,$(VIEW_LIB_FILES),$@)

# The same checks on other files, such as a damaged copy of a view, to see them fail:
# make views_check_copy CHECKED_LEF=FILE or CHECKED_LIBS="SS TT FF"
CHECKED_LEF ?= $(VIEWS_DIR)/$(VIEWS_NAME).lef
CHECKED_LIBS ?= $(VIEW_LIB_FILES)
views_check_copy: $(CHECK_INPUTS)
	$(call check_views,$(CHECKED_LEF),$(CHECKED_LIBS),$(VIEWS_RUN)/check_copy.log)
	@grep -vE '^(read |generated-by|\[(INFO|WARNING))' $(VIEWS_RUN)/check_copy.log

# Committed copies
# Only checked views are copied. Sign-off compares the copies with the views just built.
views_commit: $(VIEWS_RUN)/check.log
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/
