# Hand-off views of nht for chip integration

VIEWS_DIR := $(NHT_BUILD)/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Libraries of each corner
# The SRAM has one Liberty view, which serves all three corners.
VIEW_LIBS_ss := $(LIB_FILES)
VIEW_LIBS_tt := $(subst _SS_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS)
VIEW_LIBS_ff := $(FAST_LIB_FILES)

VIEW_FILES := $(VIEWS_DIR)/nht.gds $(VIEWS_DIR)/nht.lef $(VIEWS_DIR)/nht.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nht_$(corner).lib $(VIEWS_DIR)/nht_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/nht_$(mode).sdc)

LIBERTY_CHECK_CMD ?= sta -no_splash -exit

.PHONY: views

views: $(VIEW_FILES) $(VIEWS_RUN)/check.log
	@grep -vE '^(read |generated-by|\[(INFO|WARNING))' $(VIEWS_RUN)/check.log

# Layout
$(VIEWS_DIR)/nht.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and extraction
$(VIEWS_DIR)/nht.lef $(VIEWS_DIR)/nht.v $(VIEWS_DIR)/nht_ss.spef &: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(VIEWS_RUN)
	$(call run_logged,INPUT_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) PHYSICAL_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	    $(PNR_CMD) flow/views.tcl,$(VIEWS_RUN)/views.log)

# ASAP7 has one set of extraction rules, so one extraction serves every corner. The TT and FF
# files are hard links to the SS one.
$(VIEWS_DIR)/nht_tt.spef $(VIEWS_DIR)/nht_ff.spef: $(VIEWS_DIR)/nht_ss.spef
	ln -f $< $@

# Timing models
# OpenROAD's write_timing_model counts the driving cell of the clock port into the arcs (9 to
# 15 ps on this block), which the chip then counts a second time behind its own clock driver. The
# models are written from a copy of the functional constraints without set_driving_cell.
$(VIEWS_RUN)/model_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# $< without set_driving_cell, for write_timing_model"; \
	    grep -v '^[[:space:]]*set_driving_cell' $<; } > $@

# Each corner is written in a session of its own. With several corners loaded, the fast model
# takes values of the slow corner (OpenROAD the clock-to-output, the router the minimum period).
$(VIEWS_DIR)/nht_%.lib: $(FINAL_DB) $(VIEWS_DIR)/nht_ss.spef $(VIEWS_RUN)/model_func.sdc flow/views_model.tcl
	$(call run_logged,INPUT_DB=$(FINAL_DB) CORNER_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(VIEWS_DIR)/nht_ss.spef \
	    SDC_FILE=$(VIEWS_RUN)/model_func.sdc MODEL_NAME=$(TOP)_$* MODEL_FILE=$@ \
	    $(PNR_CMD) flow/views_model.tcl,$(VIEWS_RUN)/model_$*.log)

# Constraints, written out flat with the port budgets resolved on this layout
$(VIEWS_DIR)/nht_%.sdc: $(FINAL_DB) $(VIEWS_DIR)/nht_ss.spef constraints/nht_%.sdc flow/views_sdc.tcl
	$(call run_logged,INPUT_DB=$(FINAL_DB) SPEF_FILE=$(VIEWS_DIR)/nht_ss.spef SDC_FILE=constraints/nht_$*.sdc \
	    VIEW_SDC=$@ $(PNR_CMD) flow/views_sdc.tcl,$(VIEWS_RUN)/sdc_$*.log)

# Read-back checks
# The router reads the abstract back, and OpenSTA the models, whose ports must match the netlist
# and the abstract.
$(VIEWS_RUN)/check.log: $(VIEW_FILES) flow/views_check_lef.tcl flow/views_check_lib.tcl
	@rm -f $@ $@.part $@.lib
	$(call run_logged,VIEW_LEF=$(VIEWS_DIR)/nht.lef DIE_DEF=$(FINAL_DEF) PIN_LIST=$(VIEWS_RUN)/lef_pins.txt \
	    $(PNR_CMD) flow/views_check_lef.tcl,$@.part)
	$(call run_logged,VIEW_NETLIST=$(VIEWS_DIR)/nht.v PIN_LIST=$(VIEWS_RUN)/lef_pins.txt \
	    VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nht_$(corner).lib)" \
	    CHECK_DIR=$(VIEWS_RUN) $(LIBERTY_CHECK_CMD) flow/views_check_lib.tcl,$@.lib)
	cat $@.lib >> $@.part && rm $@.lib
	mv $@.part $@
