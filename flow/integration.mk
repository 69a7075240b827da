# Figures of the integration notes that are measured on the hand-off views and their layout

INTEGRATION_DIR := $(patsubst %/views,%/integration,$(VIEWS_DIR))
STA_CMD ?= sta -no_splash -exit

# Clock insertion delay and clock crossings, one OpenSTA session for each corner
# The netlist and extraction of the views are read as the chip reads them.
INSERTION_VIEWS := $(VIEWS_DIR)/$(VIEWS_NAME).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
INSERTION_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION_DIR)/insertion_$(corner).txt)

.PHONY: insertion
insertion: $(INTEGRATION_DIR)/insertion.txt

$(INTEGRATION_DIR)/views_inputs.sha256: $(INSERTION_VIEWS) FORCE
	$(call content_stamp,$(INSERTION_VIEWS) $(SDC_FUNC) flow/report_insertion.tcl,VIEW_LIBS_ss VIEW_LIBS_tt VIEW_LIBS_ff)

$(INTEGRATION_DIR)/insertion_%.txt: $(INTEGRATION_DIR)/views_inputs.sha256
	$(call run_logged,CORNER=$* CORNER_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v \
	    SPEF_FILE=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef SDC_FILE=$(SDC_FUNC) REPORT_FILE=$@ \
	    $(STA_CMD) flow/report_insertion.tcl,$(@D)/insertion_$*.log)

# The report begins with the digests of the layout and the views that it was measured on.
$(INTEGRATION_DIR)/insertion.txt: $(INSERTION_REPORTS)
	{ sha256sum $(VIEWS_DEF) $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef; cat $^; } > $@.part
	mv $@.part $@
	@cat $@

# Spare cells of the hand-off layout, free and taken, in one session of the router
.PHONY: spares
spares: $(INTEGRATION_DIR)/spares.txt

$(INTEGRATION_DIR)/layout_inputs.sha256: $(VIEWS_DB) FORCE
	$(call content_stamp,$(VIEWS_DB) flow/report_spares.tcl flow/report_pins.tcl,)

$(INTEGRATION_DIR)/spares.txt: $(INTEGRATION_DIR)/layout_inputs.sha256
	$(call run_logged,INPUT_DB=$(VIEWS_DB) REPORT_FILE=$@ $(PNR_CMD) flow/report_spares.tcl,$(@D)/spares.log)

# Pins of the hand-off layout by edge and group, and its supply straps
.PHONY: pins
pins: $(INTEGRATION_DIR)/pins.txt

$(INTEGRATION_DIR)/pins.txt: $(INTEGRATION_DIR)/layout_inputs.sha256
	$(call run_logged,INPUT_DB=$(VIEWS_DB) REPORT_FILE=$@ $(PNR_CMD) flow/report_pins.tcl,$(@D)/pins.log)

# All of the above
.PHONY: integration_figures
integration_figures: insertion spares pins
