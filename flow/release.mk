# Release 1.2 of nht: the final layout of release 1.1 with a metal-only ECO
# The RTL, testbench and stage scripts in the tree are those of release 1.1, which the flow above
# rebuilds to the same final layout. The ECO's RTL and testbench changes are patches that make
# applies to a copy, and its netlist patch is applied to the final layout of release 1.1.

ECO_DIR := eco/release_1_2
ECO_RTL_PATCH := $(ECO_DIR)/rtl.patch
ECO_TB_PATCH := $(ECO_DIR)/tb.patch
ECO_PATCH := $(ECO_DIR)/netlist.patch

# Final DEF of release 1.1 from a clean build of its commit
BASE_DEF_DIGEST := $(ECO_DIR)/base_def.sha256

# Layers of the ECO
# The nets that the patch changes lie on M1 to M4 in the base, and the spares' pins on M1, so
# the new wires are held to M2 to M4 and every mask from V4 up stays as it is.
ECO_ROUTE_LAYERS := M2-M4
ECO_LAYERS := M1 V1 M2 V2 M3 V3 M4

# Sources of the release
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_RTL_FILES := $(addprefix $(RELEASE_SRC)/,$(BASE_RTL_FILES))
RELEASE_TB_FILES := $(addprefix $(RELEASE_SRC)/,$(wildcard tb/*.sv tb/models/*.v) tb/files.f)
RELEASE_STAMP := $(RELEASE_SRC)/patched.log

export ECO_ROUTE_LAYERS

.PHONY: release_sources release_1_1 release_1_2 base_check metal_eco release_equiv

release_sources: $(RELEASE_STAMP)
release_1_1: $(FINAL_DEF) $(FINAL_GDS)
release_1_2: $(RELEASE_DEF) $(RELEASE_GDS)
base_check: $(RELEASE_BUILD)/base/check.log
metal_eco: $(RELEASE_DB)
release_equiv: $(RELEASE_BUILD)/equiv/equiv.log

# Patched copy of the RTL and the testbench
$(RELEASE_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(BASE_RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) tb/files.f $(ECO_RTL_PATCH) $(ECO_TB_PATCH),)

$(RELEASE_STAMP): $(RELEASE_SRC)/inputs.sha256
	rm -rf $(RELEASE_SRC)/rtl $(RELEASE_SRC)/tb
	mkdir -p $(RELEASE_SRC)
	cp -r rtl tb $(RELEASE_SRC)/
	cd $(RELEASE_SRC) && for patch in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done > patched.part
	mv $(RELEASE_SRC)/patched.part $@

$(RELEASE_RTL_FILES) $(RELEASE_TB_FILES): $(RELEASE_STAMP)

$(RELEASE_BUILD)/synth/inputs.sha256: $(RELEASE_STAMP) FORCE
	$(call content_stamp,$(RELEASE_RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH_SETTINGS))

# Base
# The rebuilt final layout of release 1.1 must equal the one that was signed off.
$(RELEASE_BUILD)/base/check.log: $(FINAL_DEF) $(BASE_DEF_DIGEST)
	@mkdir -p $(@D)
	@expected=$$(grep -v '^#' $(BASE_DEF_DIGEST) | head -n 1 | cut -d ' ' -f 1); actual=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    echo "base: $(FINAL_DEF) is $$actual, release 1.1 is $${expected:-unknown}"; exit 1; fi; \
	echo "base: $(FINAL_DEF) equals the final layout of release 1.1 ($$actual)" | tee $@

# Metal-only ECO
# The patch goes onto the final database of release 1.1. The router sees every other net as
# fixed special wiring and routes the changed nets alone on the ECO layers. Their wires are then
# spliced into the patched DEF, which must keep every cell, fill and tap cell, pin and supply
# wire of the base.
$(RELEASE_BUILD)/metal/inputs.sha256: $(FINAL_DB) $(RELEASE_BUILD)/base/check.log FORCE
	$(call content_stamp,$(FINAL_DB) $(ECO_PATCH) flow/metal_eco.tcl flow/netlist_patch.tcl $(PNR_HOOK),SPARE_MIX ECO_ROUTE_LAYERS)

$(RELEASE_BUILD)/metal/routed_nets.def: $(RELEASE_BUILD)/metal/inputs.sha256
	$(call run_logged,INPUT_DB=$(FINAL_DB) ECO_PATCH=$(ECO_PATCH) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/metal_eco.tcl,$(@D)/metal_eco.log)
	@if [ -s $(@D)/metal_eco_drc.rpt ]; then echo "metal ECO: router violations in $(@D)/metal_eco_drc.rpt"; exit 1; fi

$(RELEASE_BUILD)/metal/nht.def: $(RELEASE_BUILD)/metal/routed_nets.def flow/def_splice.py
	python3 flow/def_splice.py --base $(FINAL_DEF) --patched $(@D)/patched.def --routed $< \
	    --layers "$(ECO_LAYERS)" --output $@.part --report $(@D)/splice.txt
	@cat $(@D)/splice.txt
	mv $@.part $@

$(RELEASE_DB): $(RELEASE_BUILD)/metal/nht.def flow/metal_eco_final.tcl $(PNR_HOOK)
	$(call run_logged,ECO_DEF=$< RESULT_DIR=$(@D) $(PNR_CMD) flow/metal_eco_final.tcl,$(@D)/final.log)

$(RELEASE_DEF): $(RELEASE_DB)

$(RELEASE_BUILD)/final/gds_inputs.sha256: $(RELEASE_DEF) FORCE
	$(call content_stamp,$(RELEASE_DEF) flow/gds_merge.py,GDS_ALLOW_EMPTY)

$(RELEASE_GDS): $(RELEASE_BUILD)/final/gds_inputs.sha256
	$(call gds_stream,$(RELEASE_DEF),$@)

# Slack at the registers behind the changed nets, before and after the ECO
ECO_PATH_REPORTS := $(foreach layout,base release,$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(RELEASE_BUILD)/paths/$(layout)_$(mode)_$(corner).txt)))

.PHONY: eco_paths
eco_paths: $(RELEASE_BUILD)/paths/eco_paths.txt

$(RELEASE_BUILD)/paths/endpoints.txt: $(RELEASE_DB) flow/report_eco_paths.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call run_logged,INPUT_DB=$(RELEASE_DB) CORNER_LIB_FILES="$(LIB_FILES)" SDC_FILE=$(SDC_FUNC) \
	    REPORT_FILE=$(@D)/endpoints_run.txt ENDPOINT_FILE=$@ \
	    ECO_NETS="$$(sed -n '/^Nets changed/,/^Nets held/p' $(RELEASE_BUILD)/metal/metal_eco.txt | grep '^  ')" \
	    $(PNR_CMD) flow/report_eco_paths.tcl,$(@D)/endpoints_run.log)

$(RELEASE_BUILD)/paths/%.txt: $(RELEASE_BUILD)/paths/endpoints.txt
	$(call run_logged,INPUT_DB=$(if $(filter base_%,$*),$(FINAL_DB),$(RELEASE_DB)) \
	    CORNER_LIB_FILES="$(if $(filter %_fast,$*),$(FAST_LIB_FILES),$(LIB_FILES))" \
	    SDC_FILE=constraints/nht_$(word 2,$(subst _, ,$*)).sdc REPORT_FILE=$@.part ENDPOINT_FILE=$< \
	    $(PNR_CMD) flow/report_eco_paths.tcl,$(@D)/$*.log)
	mv $@.part $@

$(RELEASE_BUILD)/paths/eco_paths.txt: $(ECO_PATH_REPORTS)
	python3 flow/eco_paths_table.py $(RELEASE_BUILD)/paths > $@.part
	mv $@.part $@
	@cat $@

# Testbench runs on the release's RTL, in its patched copy: make release_sim TEST=name SEED=n
RELEASE_SIM_TESTS = $(SIM_TESTS) inject_once
.PHONY: release_sim
release_sim: $(RELEASE_STAMP)
	$(MAKE) --no-print-directory -C $(RELEASE_SRC) -f $(CURDIR)/tb/sim.mk sim SIM_BUILD=$(CURDIR)/$(RELEASE_BUILD)/tb \
	    TEST="$(if $(filter command line,$(origin TEST)),$(TEST),$(RELEASE_SIM_TESTS))" SEED=$(SEED)

# Released layouts of nht16
# A release's final DEF must equal the one that was signed off, whose digest is committed.
define digest_check
	@expected=$$(grep -v '^#' $(3) | head -n 1 | cut -d ' ' -f 1); actual=$$(sha256sum $(2) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    echo "$(1): $(2) is $$actual, $(1) is $${expected:-unknown}"; rm -f $@; exit 1; fi; \
	echo "$(1): $(2) equals the final layout of $(1) ($$actual)" | tee $@
endef

# Release 2.1 is the level's own final layout, which the later grades' changes to the shared
# stage scripts must leave as it is.
ifdef RELEASE_2_1_DIGEST
RELEASE_2_1_DEF ?= $(FINAL_DEF)

.PHONY: release_2_1

release_2_1: $(NHT_BUILD)/checks/release_2_1.log

$(NHT_BUILD)/checks/release_2_1.log: $(RELEASE_2_1_DEF) $(RELEASE_2_1_DIGEST)
	@mkdir -p $(@D)
	$(call digest_check,release 2.1,$(RELEASE_2_1_DEF),$(RELEASE_2_1_DIGEST))
endif

# Release 2.0 of nht16
# Release 2.1 adds the power recovery after the ECO, so the fill on the ECO's database without it
# rebuilds release 2.0 in a folder of its own. Its DEF must equal the one that was signed off.
ifdef RELEASE_2_0_DIGEST
RELEASE_2_0_DEF ?= $(RELEASE_2_0_DIR)/nht.def

.PHONY: release_2_0

release_2_0: $(RELEASE_2_0_DIR)/check.log $(RELEASE_2_0_DIR)/nht.gds

$(RELEASE_2_0_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call content_stamp,$(ECO_DB) flow/final.tcl,$(FINAL_SETTINGS))

$(RELEASE_2_0_DIR)/nht.odb: $(RELEASE_2_0_DIR)/inputs.sha256
	$(call run_logged,INPUT_DB=$(ECO_DB) RESULT_DIR=$(@D) $(PNR_CMD) flow/final.tcl,$(@D)/final.log)

$(RELEASE_2_0_DIR)/nht.def: $(RELEASE_2_0_DIR)/nht.odb

$(RELEASE_2_0_DIR)/check.log: $(RELEASE_2_0_DEF) $(RELEASE_2_0_DIGEST)
	$(call digest_check,release 2.0,$(RELEASE_2_0_DEF),$(RELEASE_2_0_DIGEST))

$(RELEASE_2_0_DIR)/gds_inputs.sha256: $(RELEASE_2_0_DIR)/nht.def FORCE
	$(call content_stamp,$(RELEASE_2_0_DIR)/nht.def flow/gds_merge.py,GDS_ALLOW_EMPTY)

$(RELEASE_2_0_DIR)/nht.gds: $(RELEASE_2_0_DIR)/gds_inputs.sha256
	$(call gds_stream,$(RELEASE_2_0_DIR)/nht.def,$@)
endif
