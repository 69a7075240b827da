# Skew schedule with the achieved arrivals of the final layout

SKEW_BUILD ?= $(RELEASE_BUILD)/skew
SKEW_SCHEDULE ?= flow/skew_schedule.tcl
# Sign-off holds registers on port paths within this share of the period of the mean arrival.
PORT_SKEW_PERCENT := 5

.PHONY: skew_schedule

skew_schedule: doc/skew_schedule.rst

# Arrivals and slacks, one session per corner on the extraction of the timing step
$(SKEW_BUILD)/figures_%.tcl: $(RELEASE_DB) $(RELEASE_BUILD)/timing/func_%.txt flow/skew_arrivals.tcl \
    flow/clock_groups.tcl flow/report_groups.tcl $(SKEW_SCHEDULE) $(SDC_FUNC)
	$(call run_logged,INPUT_DB=$(RELEASE_DB) SPEF_FILE=$(RELEASE_BUILD)/timing/func_$*.spef SDC_FILE=$(SDC_FUNC) \
	    CORNER=$* CORNER_LIB_FILES="$(if $(filter fast,$*),$(FAST_LIB_FILES),$(LIB_FILES))" \
	    SKEW_SCHEDULE=$(SKEW_SCHEDULE) SKEW_FIGURES=$@.part $(PNR_CMD) flow/skew_arrivals.tcl,$(@D)/arrivals_$*.log)
	mv $@.part $@

# The document is committed. It names the layout that it was measured on.
doc/skew_schedule.rst: $(SKEW_BUILD)/figures_slow.tcl $(SKEW_BUILD)/figures_fast.tcl flow/skew_report.tcl
	$(call run_logged,SKEW_FIGURES="$(SKEW_BUILD)/figures_slow.tcl $(SKEW_BUILD)/figures_fast.tcl" SKEW_DOC=$@.part \
	    OFFSET_TOLERANCE=$(OFFSET_TOLERANCE) OFFSET_LIMIT=$(OFFSET_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    CLOCK_MATCH_LIMIT=$(CLOCK_MATCH_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) PORT_SKEW_PERCENT=$(PORT_SKEW_PERCENT) \
	    $(PNR_CMD) flow/skew_report.tcl,$(SKEW_BUILD)/report.log)
	mv $@.part $@
