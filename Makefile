# Biberach-NHT: simulation, models, layout flow and sign-off

.DEFAULT_GOAL := help
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci_nht ci_nht16 ci_nht16_1250 ci_function ci_flow ci_early signoff signoff_level tools_present

help:
	@echo "make sim | sim TEST=name   testbench runs on the RTL"
	@echo "make DESIGN=nht16 sim | sim TEST=name   release 1.2's testbench on the derivative's RTL of version 2.1"
	@echo "make model                 protocol models (outside CI)"
	@echo "make synth | floorplan | pdn | global_place | place | check   stages of release 1.1"
	@echo "make release_1_1 | release_1_2   final layouts and GDS of releases 1.1 and 1.2"
	@echo "make base_check | metal_eco | gds | release_equiv | eco_paths | release_sim   release 1.3 [DESIGN=nht16: version 2.2, DESIGN=nht16_1250: version 3.0]"
	@echo "make views | views_commit  hand-off views; copy the checked LEF and Liberty into views/"
	@echo "make insertion | spares | pins   figures of the integration notes from the views and their layout"
	@echo "make power | power POWER_SIGNOFF=DIR   power by group, unit and corner, on a sign-off run's activity"
	@echo "make doc/skew_schedule.rst doc/images/nht_layout.png   documents drawn from the released layouts"
	@echo "make targets               targets of the specification that sign-off does not measure"
	@echo "make DESIGN=nht16 synth | floorplan | ... | final   stages of the derivative nht16"
	@echo "make DESIGN=nht16 release_2_1 | release_2_0   nht16's final DEF against version 2.1's; version 2.0 beside it"
	@echo "make DESIGN=nht16_1250 grade_base   the grade's final DEF against the one that version 3.0 changes in metal"
	@echo "make DESIGN=nht16_1250 synth | floorplan | ... | final   stages of the 1,250 MHz grade nht16_1250"
	@echo "make DESIGN=nht16_1250 sim | views | pin_places | grade_sources   the grade's bench, views and own checks"
	@echo "make classes [CLASS_DB=... CLASS_SPEF=... CLASS_NAME=...]   setup endpoints by path class"
	@echo "make doc/images/nht16_layout.png | nht16_1250_layout.png   pictures of the derivative's and the grade's releases"
	@echo "make ci                    what CI runs, for release 1.3, nht16 and nht16_1250"
	@echo "make signoff               every level from a clean checkout, then sign-off"
	@echo "make signoff_level DESIGN=nht16   one level"

include flow/flow.mk
include flow/views.mk
include flow/integration.mk
include flow/power.mk
include flow/skew.mk
include flow/classes.mk
include checks/targets.mk
include checks/derivative_sources.mk
include tb/sim.mk
include tools/sim.mk
include model/model.mk

# Continuous integration
# For release 1.3: function checks on its RTL, the flow of the base through placement with its
# gates, the equivalence proof, the floorplan and scan check, the base check and the proof of the
# base's final netlist with the patches of releases 1.2 and 1.3, and the early sign-off of the
# placed design. For the derivative nht16 the same without the release's own checks, and for the
# grade nht16_1250 the flow, the proof and the early sign-off. Before them, the derivative's own
# RTL files are compared with release 1.2's sources, and the grade's file list with the
# derivative's.
# Each level runs in a make process of its own, and its steps run as soon as the steps that
# they build on have passed, CI_JOBS steps at a time over the levels. The early sign-off, with
# six timing runs of a single thread each, is the longest chain. It starts as soon as its level
# is placed, so it is listed first and takes a free job slot before the other steps.
# The release sources of every level are patched once before the levels, and the levels take
# them as they are, since two processes that both recheck the stamp would race on it.
CI_JOBS ?= 6
CI_LEVEL_MAKE = $(MAKE) --no-print-directory -o $(RELEASE_SRC)/inputs.sha256

ci:
	$(call ci_step,sources,$(MAKE) --no-print-directory release_sources derivative_sources grade_sources \
	    && $(MAKE) --no-print-directory DESIGN=nht16 release_sources && $(MAKE) --no-print-directory DESIGN=nht16_1250 release_sources)
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci_nht ci_nht16 ci_nht16_1250

ci_nht ci_nht16 ci_nht16_1250:
	$(CI_LEVEL_MAKE) DESIGN=$(patsubst ci_%,%,$@) ci_level

# The grade nht16_1250 lists nht16's RTL files (grade_sources), so CI runs the function checks
# on nht16's design file alone; the grade's whole sign-off runs them on its own.
CI_FUNCTION ?= 1
ci_level: ci_early ci_flow $(if $(filter 1,$(CI_FUNCTION)),ci_function)

# Each step prints its start and end, with the load average, and its seconds.
define ci_step
	@start=$$(date +%s); echo "ci $(1): start $$(date +%T), load $$(cut -d ' ' -f 1 /proc/loadavg)"; \
	$(2); status=$$?; \
	echo "ci $(1): end $$(date +%T), load $$(cut -d ' ' -f 1 /proc/loadavg), $$(($$(date +%s) - start)) s$$(test $$status = 0 || echo ', failed')"; \
	exit $$status
endef

.PHONY: ci_level ci_global_place ci_gates ci_equiv ci_place ci_base ci_release_synth ci_release

ci_function: release_sources
	$(call ci_step,$(DESIGN) function,$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/ci_function_$(DESIGN))

# Flow steps
# A step builds on the files of the steps that it follows, which its make takes as they are
# (-o), so that steps running side by side never recheck one stamp together.
# The equivalence proof fails CI when it does not end EQUIVALENT.
ci_flow: ci_place $(if $(RELEASE_CHECKS),ci_base ci_release) ci_gates ci_equiv

ci_global_place:
	$(call ci_step,$(DESIGN) synthesis to global placement,$(CI_LEVEL_MAKE) $(GLOBAL_PLACE_DB))

ci_gates: ci_global_place
	$(call ci_step,$(DESIGN) gates,$(CI_LEVEL_MAKE) -o $(GLOBAL_PLACE_DB) \
	    $(NHT_BUILD)/global_place/gate_func.log $(NHT_BUILD)/global_place/gate_shift.log)

ci_equiv: ci_global_place
	$(call ci_step,$(DESIGN) equivalence,$(CI_LEVEL_MAKE) -o $(GLOBAL_PLACE_DB) -o $(SYNTH_NETLIST) $(NHT_BUILD)/equiv/equiv.log)

ci_place: ci_global_place
	$(call ci_step,$(DESIGN) placement and check,$(CI_LEVEL_MAKE) -o $(GLOBAL_PLACE_DB) check)

# Release 1.3: the base rebuilt to its final layout, the release's synthesis, which the proof
# takes its hints from, and the proof of the patched netlist
ci_base: ci_place
	$(call ci_step,$(DESIGN) base,$(CI_LEVEL_MAKE) -o $(PLACE_DB) base_check)

ci_release_synth: release_sources
	$(call ci_step,$(DESIGN) release synthesis,$(CI_LEVEL_MAKE) $(RELEASE_SYNTH_NETLIST))

ci_release: ci_base ci_release_synth
	$(call ci_step,$(DESIGN) release proof,$(CI_LEVEL_MAKE) -o $(FINAL_DB) -o $(BASE_CHECK) \
	    -o $(RELEASE_SYNTH_NETLIST) release_equiv)

# The early sign-off reads the placed DEF, the constraints and the design file alone.
ci_early: ci_place
	$(call ci_step,$(DESIGN) early sign-off,$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DB:.odb=.def) -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/ci_early_$(DESIGN))

# Sign-off
# Every level from a clean checkout to GDS (release 1.3, nht16 version 2.2 and the grade's
# version 3.0), the whole sign-off of each, then the own target checks. The sign-off verdict is its last line; open items stand in signoff/pending. After a
# change that moves the figures, SIGNOFF_FLAGS=--record writes them to runs/signoff.csv.
# make signoff_level DESIGN=nht16 runs one level alone.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory DESIGN=nht signoff_level
	$(MAKE) --no-print-directory DESIGN=nht16 signoff_level
	$(MAKE) --no-print-directory DESIGN=nht16_1250 signoff_level

signoff_level: $(SIGNOFF_INPUTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(DESIGN) targets

# Every program that the flow, the simulation and the sign-off call
tools_present:
	@for program in make python3 verilator openroad klayout signoff $(TOOL_PROGRAMS); do \
	    command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; done
	@echo "all programs present"

# Layout pictures of the README, one for each level's release
# Cells by unit, the SRAMs with their bank numbers, the upper levels of the clock trees and the
# spares that the metal-only changes took
.PHONY: layout_picture
doc/images/nht_layout.png doc/images/nht16_layout.png doc/images/nht16_1250_layout.png: doc/images/%_layout.png: flow/picture.tcl FORCE
	$(MAKE) --no-print-directory DESIGN=$* layout_picture

layout_picture: $(RELEASE_DEF) flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(abspath $(RELEASE_DEF)) PICTURE_PNG=$(abspath doc/images/$(DESIGN)_layout.png) PICTURE_WIDTH=1000 \
	    PICTURE_PATCHES="$(abspath $(RELEASE_PROOF_PATCHES))" \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) flow/picture.tcl > $(RELEASE_BUILD)/final/readme_picture.log 2>&1
