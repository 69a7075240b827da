# Setup endpoints by path class, on a layout with an extraction and a functional SDC
# By default the level's final layout on sign-off's SS parasitics. Any other layout can be timed
# with the level's constraints, as the gap of a new grade was measured on the released layouts:
#   make DESIGN=nht16_1250 classes CLASS_DB=build/nht16/final/nht.odb \
#       CLASS_SPEF=build/signoff/nht16/parasitics/SS.spef CLASS_NAME=nht16_2_1
# CLASS_SPEF=placement times a placed database on the placement estimate.
CLASS_DB ?= $(FINAL_DB)
CLASS_SPEF ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics/SS.spef
CLASS_SDC ?= $(SDC_FUNC)
CLASS_NAME ?= final
# Endpoints with less setup slack than this (ps) are counted.
CLASS_SLACK_MAX ?= 0

.PHONY: classes
classes: $(CLASS_DB) flow/report_classes.tcl
	@mkdir -p $(NHT_BUILD)/classes
	$(call run_logged,INPUT_DB=$(CLASS_DB) CORNER_LIB_FILES="$(LIB_FILES)" SPEF_FILE=$(CLASS_SPEF) SDC_FILE=$(CLASS_SDC) \
	    CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) REPORT_FILE=$(NHT_BUILD)/classes/$(CLASS_NAME).txt \
	    $(PNR_CMD) flow/report_classes.tcl,$(NHT_BUILD)/classes/$(CLASS_NAME).log)
	@sed -n '1,/^By register family/p' $(NHT_BUILD)/classes/$(CLASS_NAME).txt
