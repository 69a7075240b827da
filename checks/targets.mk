# Targets of the specification that sign-off doesn't measure, on the final layout

CHECKS_BUILD ?= $(RELEASE_BUILD)/checks
TARGETS_LAYOUT ?= $(RELEASE_DEF)
# Sources of the simulations: the release's by default, a derivative's from its settings
CHECK_RTL_FILES ?= $(RELEASE_RTL_FILES)
CHECK_SYNTH_NETLIST ?= $(RELEASE_SYNTH_NETLIST)
# The clock figures are measured on sign-off's SS parasitics of the final layout, where make
# signoff leaves them. CLOCK_PARASITICS=extracted (the router's own extraction) or placement
# gives development figures before sign-off has run, and the check's first line says so.
CLOCK_PARASITICS ?= signoff
CLOCK_SPEF ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics/SS.spef
SKEW_SCHEDULE := flow/skew_schedule.tcl

# Limits of the specification (ps, percent, cycles)
INSERTION_LIMIT := 350
CLOCK_MATCH_LIMIT := 80
SKEW_LIMIT := 80
OFFSET_TOLERANCE := 20
OFFSET_LIMIT := 150
HOLD_AREA_LIMIT := 10
SLVT_LIMIT := 25
UNCONTENDED_LIMIT := 10
# The outline is drawn at 46% utilization. The final figure is only reported.
FLOORPLAN_UTILIZATION := 45.5 46.5
RESET_CORE_CYCLES := 8
RESET_CFG_CYCLES := 4

# A check's own lines, without the messages of reading and estimating
CHECK_LOG_LINES := grep -vE '^(read |generated-by|\[(INFO|WARNING))'

TARGET_CHECKS := target_clocks target_cells target_floorplan scan_shift reset_xcheck uncontended_path
# A grade that must drop into another level's place on the chip keeps that level's outline and
# signal pins, which its LEF view shows (PIN_REFERENCE).
ifdef PIN_REFERENCE
TARGET_CHECKS += pin_places
endif

.PHONY: targets $(TARGET_CHECKS)

# Every check runs, and the summary fails if one of them failed or could not measure.
targets:
	@mkdir -p $(CHECKS_BUILD)
	@failed=""; for check in $(TARGET_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then echo "PASS $$check"; \
	  else echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "targets missed or not measured:$$failed"; exit 1; fi; \
	echo "all targets met"

# Clock tree at SS
target_clocks:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_LAYOUT=$(TARGETS_LAYOUT) SDC_FILE=$(SDC_FUNC) SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF) SCHEDULE_REPORT=$(CHECKS_BUILD)/skew_schedule.txt \
	    INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_MATCH_LIMIT=$(CLOCK_MATCH_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	    OFFSET_TOLERANCE=$(OFFSET_TOLERANCE) OFFSET_LIMIT=$(OFFSET_LIMIT) \
	    $(PNR_CMD) checks/clock_targets.tcl > $(CHECKS_BUILD)/clocks.log 2>&1; \
	    status=$$?; $(CHECK_LOG_LINES) $(CHECKS_BUILD)/clocks.log; exit $$status

# Hold buffers, SLVT share and utilization of the final layout
target_cells:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_LAYOUT=$(TARGETS_LAYOUT) CELL_CHECKS="hold slvt utilization" \
	    HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(PNR_CMD) checks/cell_targets.tcl > $(CHECKS_BUILD)/cells.log 2>&1; \
	    status=$$?; $(CHECK_LOG_LINES) $(CHECKS_BUILD)/cells.log; exit $$status

# Utilization at the floorplan
target_floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_LAYOUT=$(FLOORPLAN_DB) CELL_CHECKS=utilization UTILIZATION_RANGE="$(FLOORPLAN_UTILIZATION)" \
	    $(PNR_CMD) checks/cell_targets.tcl > $(CHECKS_BUILD)/floorplan.log 2>&1; \
	    status=$$?; $(CHECK_LOG_LINES) $(CHECKS_BUILD)/floorplan.log; exit $$status

# Outline and signal pins of the hand-off view against the reference level's committed view
PIN_VIEW ?= $(VIEWS_DIR)/$(VIEWS_NAME).lef
.PHONY: pin_places
pin_places: $(PIN_VIEW)
	@python3 checks/pin_places.py $(PIN_REFERENCE) $(PIN_VIEW)

# Netlist and chains of the layout for the scan shift simulation
$(CHECKS_BUILD)/scan/netlist.v $(CHECKS_BUILD)/scan/chains.f &: FORCE
	@mkdir -p $(CHECKS_BUILD)/scan
	@CHECK_LAYOUT=$(TARGETS_LAYOUT) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(CHECKS_BUILD)/scan/netlist.v \
	    SCAN_ARGUMENTS=$(CHECKS_BUILD)/scan/chains.f \
	    $(PNR_CMD) checks/scan_chains.tcl > $(CHECKS_BUILD)/scan/chains.log 2>&1 \
	    || { $(CHECK_LOG_LINES) $(CHECKS_BUILD)/scan/chains.log; exit 1; }
	@grep '^scan:' $(CHECKS_BUILD)/scan/chains.log

# Cell models of every threshold flavour
# The kit has Verilog models of its RVT cells only. The LVT and SLVT ones are the same models
# under the flavour's names, made at run time outside the repository. Each flop output gets a
# clock-to-output delay of 10 ps, so that a flop behind a deeper branch of the clock tree
# never takes the new value of the flop ahead of it in a zero-delay run.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach flavour,R L SL,$(CHECKS_BUILD)/models/cells_$(flavour).v)
CELL_MODEL_SOURCES := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(CHECKS_BUILD)/models/cells_%.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $^ > $@.part
	mv $@.part $@

# File lists of the simulations
CHECK_RTL_MODELS := tb/models/asap7_cells.v tb/models/fakeram_256x128.v

$(CHECKS_BUILD)/reset_rtl.f: $(CHECK_RTL_FILES) $(CHECK_RTL_MODELS) $(RELEASE_SRC)/tb/reset_xcheck_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(CHECKS_BUILD)/reset_gate.f: $(CELL_MODELS) tb/models/fakeram_256x128.v $(CHECK_SYNTH_NETLIST) $(RELEASE_SRC)/tb/reset_xcheck_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(CHECKS_BUILD)/scan_shift.f: $(CELL_MODELS) tb/models/fakeram_256x128.v $(CHECKS_BUILD)/scan/netlist.v $(RELEASE_SRC)/tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(CHECKS_BUILD)/uncontended_path.f: $(CHECK_RTL_FILES) $(CHECK_RTL_MODELS) $(RELEASE_SRC)/tb/uncontended_path_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

include tools/xcheck.mk
