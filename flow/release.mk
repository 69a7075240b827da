# Releases: metal-only changes on final layouts that make rebuilds exactly
# The RTL, testbench and stage scripts in the tree are those of each level's first layout, which
# the flow above rebuilds to the same final DEF. A metal-only change keeps its RTL and testbench
# changes as patches that make applies to a copy, and its netlist patch goes onto the final
# layout that it changes (the plan, Metal changes).

# Layers of a metal-only change
# The nets that a patch changes lie on M1 to M4, and the spares' pins on M1, so the new wires
# are held to M2 to M4 and every mask from V4 up stays as it is.
ECO_ROUTE_LAYERS := M2-M4
ECO_LAYERS := M1 V1 M2 V2 M3 V3 M4

export ECO_ROUTE_LAYERS

# Patched copy of the sources
# Arguments: build folder, RTL files, RTL patches, the file that they patch (empty: the paths in
# the patches), testbench patches
define patched_sources
$(1)/src/inputs.sha256: FORCE
	$$(call content_stamp,$(2) $(wildcard tb/*.sv tb/models/*.v) tb/files.f $(3) $(5),)

$(1)/src/patched.log: $(1)/src/inputs.sha256
	find $(1)/src -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	cp -r --parents $(2) tb $(1)/src/
	cd $(1)/src && for patch in $(3); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch $(4) < $(CURDIR)/$$$$patch || exit 1; done > patched.part
	cd $(1)/src && for patch in $(5); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$$$patch || exit 1; done >> patched.part
	mv $(1)/src/patched.part $$@

$(addprefix $(1)/src/,$(2)) $(addprefix $(1)/src/,$(wildcard tb/*.sv tb/models/*.v) tb/files.f): $(1)/src/patched.log

$(1)/synth/inputs.sha256: $(1)/src/patched.log FORCE
	$$(call content_stamp,$(addprefix $(1)/src/,$(2)) tools/synth.tcl $$(SDC_FUNC),$$(SYNTH_SETTINGS))
endef

# Metal-only change
# The patch goes onto the final database of the layout that it changes. The router sees every
# other net as fixed special wiring and routes the changed nets alone on the ECO layers. Their
# wires are then spliced into the patched DEF, which must keep every cell, fill and tap cell,
# pin and supply wire of that layout.
# Arguments: build folder, database and DEF of the layout, netlist patch, the check that the
# layout is the released one
define metal_change
$(1)/metal/inputs.sha256: $(2) $(5) FORCE
	$$(call content_stamp,$(2) $(4) flow/metal_eco.tcl flow/netlist_patch.tcl $$(PNR_HOOK),SPARE_MIX ECO_ROUTE_LAYERS)

$(1)/metal/routed_nets.def: $(1)/metal/inputs.sha256
	$$(call run_logged,INPUT_DB=$(2) ECO_PATCH=$(4) RESULT_DIR=$$(@D) \
	    $$(PNR_CMD) flow/metal_eco.tcl,$$(@D)/metal_eco.log)
	@if [ -s $$(@D)/metal_eco_drc.rpt ]; then echo "metal ECO: router violations in $$(@D)/metal_eco_drc.rpt"; exit 1; fi

$(1)/metal/nht.def: $(1)/metal/routed_nets.def flow/def_splice.py
	python3 flow/def_splice.py --base $(3) --patched $$(@D)/patched.def --routed $$< \
	    --layers "$$(ECO_LAYERS)" --output $$@.part --report $$(@D)/splice.txt
	@cat $$(@D)/splice.txt
	mv $$@.part $$@

$(1)/final/nht.odb: $(1)/metal/nht.def flow/metal_eco_final.tcl $$(PNR_HOOK)
	$$(call run_logged,ECO_DEF=$$< RESULT_DIR=$$(@D) $$(PNR_CMD) flow/metal_eco_final.tcl,$$(@D)/final.log)

$(1)/final/nht.def: $(1)/final/nht.odb

$(1)/final/gds_inputs.sha256: $(1)/final/nht.def FORCE
	$$(call content_stamp,$(1)/final/nht.def flow/gds_merge.py,GDS_ALLOW_EMPTY)

$(1)/final/nht.gds: $(1)/final/gds_inputs.sha256
	$$(call gds_stream,$(1)/final/nht.def,$$@)
endef

# A final DEF that must equal the one that was signed off, whose digest is committed
define digest_check
	@mkdir -p $(@D)
	@expected=$$(grep -v '^#' $(3) | head -n 1 | cut -d ' ' -f 1); actual=$$(sha256sum $(2) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    echo "$(1): $(2) is $$actual, the signed-off DEF is $${expected:-unknown}"; rm -f $@; exit 1; fi; \
	echo "$(1): $(2) equals the signed-off DEF ($$actual)" | tee $@
endef

# Release 1.2 of nht
# The final layout of release 1.1 with the first metal-only change: one-shot error injection
# and revision 0x02. Release 1.3 goes onto its final layout.
RELEASE_1_2_DIR := eco/release_1_2
RELEASE_1_2_BUILD := build/nht_1_2
RELEASE_1_2_SRC := $(RELEASE_1_2_BUILD)/src
RELEASE_1_2_RTL_FILES := $(addprefix $(RELEASE_1_2_SRC)/,$(BASE_RTL_FILES))
RELEASE_1_2_STAMP := $(RELEASE_1_2_SRC)/patched.log
RELEASE_1_2_SYNTH_NETLIST := $(RELEASE_1_2_BUILD)/synth/nht_synth.v
RELEASE_1_2_DB := $(RELEASE_1_2_BUILD)/final/nht.odb
RELEASE_1_2_DEF := $(RELEASE_1_2_BUILD)/final/nht.def
RELEASE_1_2_GDS := $(RELEASE_1_2_BUILD)/final/nht.gds
# Final DEF of release 1.1 from a clean build of its commit
BASE_DEF_DIGEST := $(RELEASE_1_2_DIR)/base_def.sha256
BASE_CHECK := $(RELEASE_1_2_BUILD)/base/check.log

.PHONY: release_1_1 release_1_2 release_1_2_sources base_check

release_1_1: $(FINAL_DEF) $(FINAL_GDS)
release_1_2: $(RELEASE_1_2_DEF) $(RELEASE_1_2_GDS)
release_1_2_sources: $(RELEASE_1_2_STAMP)
base_check: $(BASE_CHECK)

$(eval $(call patched_sources,$(RELEASE_1_2_BUILD),$(BASE_RTL_FILES),$(RELEASE_1_2_DIR)/rtl.patch,,$(RELEASE_1_2_DIR)/tb.patch))

# The rebuilt final layout of release 1.1 must equal the one that was signed off.
$(BASE_CHECK): $(FINAL_DEF) $(BASE_DEF_DIGEST)
	$(call digest_check,release 1.1,$(FINAL_DEF),$(BASE_DEF_DIGEST))

ifeq ($(DESIGN),nht)
$(eval $(call metal_change,$(RELEASE_1_2_BUILD),$(FINAL_DB),$(FINAL_DEF),$(RELEASE_1_2_DIR)/netlist.patch,$(BASE_CHECK)))
endif

# Release of the level: its metal-only change of revision 3
# Gated BVALID and RVALID during a cfg reset and revision 0x03, with the RTL and testbench patches
# of release 1.3 on each level's sources. A derivative's register block is release 1.2's under its
# own path, which the RTL patch is given.
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_STAMP := $(RELEASE_SRC)/patched.log
RELEASE_RTL_FILES := $(addprefix $(RELEASE_SRC)/,$(RTL_FILES))
RELEASE_RTL_PATCHES ?= $(RELEASE_1_2_DIR)/rtl.patch eco/release_1_3/rtl.patch
RELEASE_PATCHED_FILE ?=
RELEASE_TB_PATCHES := $(RELEASE_1_2_DIR)/tb.patch eco/release_1_3/tb.patch
RELEASE_PATCH := $(RELEASE_DIR)/netlist.patch
# The layout that the change goes on must be the released one.
METAL_BASE_CHECK ?= $(BASE_CHECK)
# The proof applies the netlist patches to a final netlist that the flow builds: nht's base
# with both of its patches, a derivative's own with its one.
RELEASE_PROOF_DB ?= $(FINAL_DB)
RELEASE_PROOF_PATCHES ?= $(RELEASE_1_2_DIR)/netlist.patch $(RELEASE_PATCH)

.PHONY: release_sources metal_eco release

release_sources: $(RELEASE_STAMP)
metal_eco: $(RELEASE_DB)
release: $(RELEASE_DEF) $(RELEASE_GDS)

$(eval $(call patched_sources,$(RELEASE_BUILD),$(RTL_FILES),$(RELEASE_RTL_PATCHES),$(RELEASE_PATCHED_FILE),$(RELEASE_TB_PATCHES)))

$(eval $(call metal_change,$(RELEASE_BUILD),$(METAL_BASE_DB),$(METAL_BASE_DEF),$(RELEASE_PATCH),$(METAL_BASE_CHECK)))

# Slack at the registers behind the changed nets, before and after the change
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
	$(call run_logged,INPUT_DB=$(if $(filter base_%,$*),$(METAL_BASE_DB),$(RELEASE_DB)) \
	    CORNER_LIB_FILES="$(if $(filter %_fast,$*),$(FAST_LIB_FILES),$(LIB_FILES))" \
	    SDC_FILE=$(MODE_SDC_$(word 2,$(subst _, ,$*))) REPORT_FILE=$@.part ENDPOINT_FILE=$< \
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
	$(MAKE) --no-print-directory sim DESIGN=$(DESIGN) SIM_DESIGN_FILE=$(RELEASE_DIR)/design.json SIM_BUILD=$(RELEASE_BUILD)/tb \
	    TEST="$(if $(filter command line,$(origin TEST)),$(TEST),$(RELEASE_SIM_TESTS))" SEED=$(SEED)

# Released layouts of nht16
# Release 2.1 is the level's own final layout, which version 2.2 changes in metal and the later
# grades' changes to the shared stage scripts must leave as it is.
ifdef RELEASE_2_1_DIGEST
RELEASE_2_1_DEF ?= $(FINAL_DEF)

.PHONY: release_2_1

release_2_1: $(NHT_BUILD)/checks/release_2_1.log

$(NHT_BUILD)/checks/release_2_1.log: $(RELEASE_2_1_DEF) $(RELEASE_2_1_DIGEST)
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

# Layout of the grade nht16_1250 that its metal-only change goes on, signed off in run 52
ifdef GRADE_BASE_DIGEST
.PHONY: grade_base

grade_base: $(NHT_BUILD)/checks/grade_base.log

$(NHT_BUILD)/checks/grade_base.log: $(FINAL_DEF) $(GRADE_BASE_DIGEST)
	$(call digest_check,grade base,$(FINAL_DEF),$(GRADE_BASE_DIGEST))
endif
