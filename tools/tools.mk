# Tool commands of the nht flow: gatesyn synthesizes, laypnr lays out, eqcheck proves

SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr -threads $(THREADS) -no_splash -exit
# --no-guess stops a run at a constraint that matches nothing (STA-0366 and kin); the gate
# judges the unconstrained endpoints of check_setup (STA-9764) itself.
PNR_STRICT_CMD ?= laypnr -threads $(THREADS) -no_splash --no-guess --allow STA-9764 -exit
EQUIV_CMD ?= eqcheck
# Commands of the router's own that the layout scripts source after reading a database
PNR_HOOK := tools/pnr_hook.tcl
# A level may name a tree hook of its own in its settings.
CLOCK_TREE_HOOK ?= tools/clock_tree.tcl
export PNR_HOOK CLOCK_TREE_HOOK
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Run a stage and keep its log; show the tail if it fails.
define run_logged
	@mkdir -p $(@D)
	$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

$(SYNTH_NETLIST): $(NHT_BUILD)/synth/inputs.sha256
	$(call run_logged,SYNTH_DIR=$(@D) SDC_FILE=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH_CMD) tools/synth.tcl,$(@D)/synth.log)

# Synthesis of the release's RTL, which sign-off's equivalence checks take as their reference,
# and of release 1.2's, for the hints of its own proof
$(RELEASE_SYNTH_NETLIST): $(RELEASE_BUILD)/synth/inputs.sha256
	$(call run_logged,SYNTH_DIR=$(@D) SDC_FILE=$(SDC_FUNC) RTL_FILES="$(RELEASE_RTL_FILES)" \
	    $(SYNTH_CMD) tools/synth.tcl,$(@D)/synth.log)

$(RELEASE_1_2_SYNTH_NETLIST): $(RELEASE_1_2_BUILD)/synth/inputs.sha256
	$(call run_logged,SYNTH_DIR=$(@D) SDC_FILE=$(SDC_FUNC) RTL_FILES="$(RELEASE_1_2_RTL_FILES)" \
	    $(SYNTH_CMD) tools/synth.tcl,$(@D)/synth.log)

$(FLOORPLAN_DB): $(NHT_BUILD)/floorplan/inputs.sha256
	$(call run_logged,NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/floorplan.tcl,$(@D)/floorplan.log)

$(PDN_DB): $(NHT_BUILD)/pdn/inputs.sha256
	$(call run_logged,INPUT_DB=$(FLOORPLAN_DB) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/pdn.tcl,$(@D)/pdn.log)

$(GLOBAL_PLACE_DB): $(NHT_BUILD)/global_place/inputs.sha256
	$(call run_logged,INPUT_DB=$(PDN_DB) SDC_FILE=$(SDC_FUNC) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/global_place.tcl,$(@D)/global_place.log)

$(PLACE_DB): $(NHT_BUILD)/place/inputs.sha256
	$(call run_logged,INPUT_DB=$(GLOBAL_PLACE_DB) SDC_FILE=$(SDC_FUNC) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/place.tcl,$(@D)/place.log)

$(CTS_DB): $(NHT_BUILD)/cts/inputs.sha256
	$(call run_logged,INPUT_DB=$(PLACE_DB) SDC_FILE=$(SDC_FUNC) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/cts.tcl,$(@D)/cts.log)

$(ROUTE_DB): $(NHT_BUILD)/route/inputs.sha256
	$(call run_logged,INPUT_DB=$(CTS_DB) SDC_FILE=$(SDC_FUNC) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/route.tcl,$(@D)/route.log)

$(ECO_DB): $(NHT_BUILD)/eco/inputs.sha256
	$(call run_logged,INPUT_DB=$(ROUTE_DB) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/eco.tcl,$(@D)/eco.log)

$(RECOVER_DB): $(NHT_BUILD)/recover/inputs.sha256
	$(call run_logged,INPUT_DB=$(ECO_DB) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/recover.tcl,$(@D)/recover.log)

$(FINAL_DB): $(NHT_BUILD)/final/inputs.sha256
	$(call run_logged,INPUT_DB=$(FINAL_INPUT_DB) RESULT_DIR=$(@D) \
	    $(PNR_CMD) flow/final.tcl,$(@D)/final.log)

# Timing of the final layout, one session for each mode and corner
$(RELEASE_BUILD)/timing/%.txt: $(RELEASE_DB) flow/report_timing.tcl flow/report_groups.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_logged,INPUT_DB=$(RELEASE_DB) SDC_FILE=$(MODE_SDC_$(word 1,$(subst _, ,$*))) SPEF_FILE=$(@:.txt=.spef) \
	    CORNER_LIB_FILES="$(if $(filter fast,$(word 2,$(subst _, ,$*))),$(FAST_LIB_FILES),$(LIB_FILES))" \
	    $(PNR_CMD) flow/report_timing.tcl,$@.part)
	mv $@.part $@

# Clock tree and cell budget of the final layout, on the slow corner's extraction
$(RELEASE_BUILD)/timing/clocks.txt: $(RELEASE_BUILD)/timing/func_slow.txt flow/report_clocks.tcl flow/clock_groups.tcl
	@mkdir -p $(@D)/clock_report
	$(call run_logged,INPUT_DB=$(RELEASE_DB) SDC_FILE=$(SDC_FUNC) SPEF_FILE=$(RELEASE_BUILD)/timing/func_slow.spef \
	    RESULT_DIR=$(@D)/clock_report $(PNR_CMD) flow/report_clocks.tcl,$(@D)/clocks.log)
	cat $(@D)/clock_report/clocks.txt $(@D)/clock_report/cells.txt > $@

# Gate of the flow through global placement, once for each mode, on the level's own constraints
$(NHT_BUILD)/global_place/gate_func.log: $(SDC_FUNC)
$(NHT_BUILD)/global_place/gate_shift.log: $(SDC_SHIFT)
$(NHT_BUILD)/global_place/gate_%.log: $(GLOBAL_PLACE_DB) checks/gate.tcl checks/clock_periods.tcl
	$(call run_logged,INPUT_DB=$(GLOBAL_PLACE_DB) SDC_FILE=$(MODE_SDC_$*) \
	    GATE_HOOK=tools/gate_hook.tcl $(PNR_STRICT_CMD) checks/gate.tcl,$@.part)
	mv $@.part $@

# Floorplan and scan check of the placed design
$(NHT_BUILD)/place/check.log: $(PLACE_DB) checks/floorplan_check.tcl flow/flow.mk
	$(call run_logged,CHECK_DB=$(PLACE_DB) $(PNR_CMD) checks/floorplan_check.tcl,$@.part)
	mv $@.part $@

# Equivalence proofs
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real
# folder, with its inputs one level below. Only exit 0 with an EQUIVALENT verdict passes.
# Arguments: folder, database of the netlist, RTL files, synthesis folder of the hints, and the
# netlist patches to apply to the database first, in order (or nothing).
comma := ,
space := $(subst ,, )
define equiv_proof
	@rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(4)/stages $(1)/in/stages
	$(call run_logged,$(SYNTH_CMD) ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES)) \
	    -G NUM_BANKS=$(NUM_BANKS) --remove-port scan_out --findings $(1)/ref_findings.txt \
	    -o $(1)/in/ref.v $(3),$(1)/ref.log)
	$(call run_logged,INPUT_DB=$(2) EQUIV_NETLIST=$(1)/in/net.v ECO_PATCHES="$(5)" \
	    $(PNR_CMD) tools/equiv_netlist.tcl,$(1)/net.log)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(LIB_FILES))))|" tools/equiv.yaml \
	    > $(1)/job.yaml
	cd $(1) && $(EQUIV_CMD) --config job.yaml > equiv.part 2>&1 \
	    && grep -q 'Verdict: EQUIVALENT (exit 0)' equiv.part \
	    || { tail -30 equiv.part; exit 1; }
	mv $(1)/equiv.part $(1)/equiv.log
endef

# The netlist after global placement against the RTL
EQUIV_DIR = $(realpath $(NHT_BUILD))/equiv
$(NHT_BUILD)/equiv/equiv.log: $(GLOBAL_PLACE_DB) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.yaml tools/equiv_netlist.tcl
	$(call equiv_proof,$(EQUIV_DIR),$(GLOBAL_PLACE_DB),$(RTL_FILES),$(NHT_BUILD)/synth,)

# The final netlist of the level with the release's netlist patches against the release's RTL:
# for nht release 1.1's with those of releases 1.2 and 1.3, for a derivative its own with its one
.PHONY: release_equiv release_1_2_equiv
release_equiv: $(RELEASE_BUILD)/equiv/equiv.log
RELEASE_EQUIV_DIR = $(realpath $(RELEASE_BUILD))/equiv
$(RELEASE_BUILD)/equiv/equiv.log: $(RELEASE_PROOF_DB) $(METAL_BASE_CHECK) $(RELEASE_SYNTH_NETLIST) \
    $(RELEASE_RTL_FILES) $(RELEASE_PROOF_PATCHES) flow/netlist_patch.tcl tools/equiv.yaml tools/equiv_netlist.tcl
	$(call equiv_proof,$(RELEASE_EQUIV_DIR),$(RELEASE_PROOF_DB),$(RELEASE_RTL_FILES),$(RELEASE_BUILD)/synth,$(RELEASE_PROOF_PATCHES))

# Release 1.2 alone: release 1.1's final netlist with its patch against its RTL
release_1_2_equiv: $(RELEASE_1_2_BUILD)/equiv/equiv.log
RELEASE_1_2_EQUIV_DIR = $(realpath $(RELEASE_1_2_BUILD))/equiv
$(RELEASE_1_2_BUILD)/equiv/equiv.log: $(FINAL_DB) $(BASE_CHECK) $(RELEASE_1_2_SYNTH_NETLIST) \
    $(RELEASE_1_2_RTL_FILES) $(RELEASE_1_2_DIR)/netlist.patch flow/netlist_patch.tcl tools/equiv.yaml tools/equiv_netlist.tcl
	$(call equiv_proof,$(RELEASE_1_2_EQUIV_DIR),$(FINAL_DB),$(RELEASE_1_2_RTL_FILES),$(RELEASE_1_2_BUILD)/synth,$(RELEASE_1_2_DIR)/netlist.patch)

# Programs that the rules above call
TOOL_PROGRAMS := gatesyn laypnr eqcheck poppy
