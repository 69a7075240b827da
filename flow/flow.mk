# Layout flow of nht, from synthesis to GDS

# DESIGN selects the layout: nht, the base of the releases, or the derivative nht16, whose
# settings file comes first and sets what differs.
DESIGN ?= nht
ifneq ($(DESIGN),nht)
include $(DESIGN)/flow.mk
endif

NHT_BUILD ?= build/nht
NUM_BANKS ?= 14
DESIGN_FILE ?= design.json
THREADS ?= 8

# Design
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# The releases are built from the base's RTL whichever design is selected.
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Periods of the functional clocks in ps, for the scripts that set the clocks themselves
CLOCK_PERIODS_PS := $(shell python3 -c 'import json; print(" ".join("%d" % round(clock["period_ns"] * 1000) for clock in json.load(open("$(DESIGN_FILE)"))["clocks"][:2]))')
CORE_PERIOD_PS := $(word 1,$(CLOCK_PERIODS_PS))
CFG_PERIOD_PS := $(word 2,$(CLOCK_PERIODS_PS))
SDC_FUNC ?= constraints/nht_func.sdc
SDC_SHIFT := constraints/nht_shift.sdc
# Constraints of each mode, for the rules that run both
MODE_SDC_func = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

# Kit, slow corner
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_MASTER := fakeram_256x128
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIB_FILES := $(CELL_LIBS) $(MACRO_LIBS)

# Kit, fast corner
# The SRAM has one view, which serves both corners.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)

# Cells kept out of synthesis and repair
# Flops without a scan twin (Q outputs, negative edge, set and clear) and latches stay out, so
# that every flop can be swapped for SDFH after the floorplan.
# The full adder FAx1 is slow at SS and sat twice on the hash of req_index, so adders are built
# from plain gates.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* FAx1*
# Once swapped, the scan flops may take other sizes and threshold voltages in repair before the
# clock tree. After it they keep their clock pins, whose loads the tree was built for.
REPAIR_DONT_USE := $(filter-out SDF*,$(DONT_USE_CELLS))

# Floorplan settings
# Outline fixed at RTL freeze: 46% utilization of the frozen netlist, 1.6 times wider than tall
# (the plan, Floorplan). The core sits on whole rows and sites about 2 um inside the die.
DIE_AREA ?= 0 0 321.462 201.960
CORE_AREA ?= 1.998 1.890 319.464 200.070
CORE_UTILIZATION := 46
CORE_ASPECT := 1.6
CORE_MARGIN := 2
PLACE_SITE := asap7sc7p5t
MACRO_HALO := 2
MACRO_CHANNEL := 20
MACRO_EDGE_GAP ?= 1.5
LONE_FACE_WIDTH := 4
INGRESS_WIDTH := 16
MACRO_PIN_LAYER := M4
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
NORTH_PIN_SPAN := 60
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
SCAN_ENABLE := scan_en

# Placement settings
SIGNAL_LAYERS := M2-M7
# At 0.40 the crossbar leaves more room to the router than at 0.45, and the hash paths from
# req_index came out 25 ps shorter on the global routes (runs/10_routed_layout.rst).
PLACE_DENSITY := 0.40
# Setup is repaired 20 ps past zero before routing, which lengthens the result buses.
SETUP_MARGIN := 20
PORT_BUFFER := BUFx4_ASAP7_75t_SL
SCAN_CHAINS := 8
SCAN_BAND := 5
SCAN_OFFSET_GROUP = $(CREDIT_GROUP)
ASYNC_RESETS := core_rst_n cfg_rst_n

# Spare cell settings
# One percent of the 78,176 placed cells of the final layout of run 25, shared out over the
# regions of the floorplan by their placed cells (the plan, Spare cells).
SPARE_COUNT ?= 780
# A region gets one cluster, with one tie cell, for about every SPARE_CLUSTER spares.
SPARE_CLUSTER := 8
# A region takes its spares in this order, so that every eight in a row can build a small fix.
# The kit has no 2-to-1 mux: AO22 with an inverter on the select builds one. Buffers and
# inverters are LVT for fixes on tight paths, the rest RVT like most of the logic, and no SLVT.
SPARE_MIX := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_L SDFHx1_ASAP7_75t_R \
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R BUFx2_ASAP7_75t_L AO22x1_ASAP7_75t_R \
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_L SDFHx1_ASAP7_75t_R \
    AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_L XOR2x1_ASAP7_75t_R
SPARE_TIE := TIELOx1_ASAP7_75t_R

# Clock tree settings
CLOCK_LAYER := M5
CLOCK_BUFFERS := $(foreach size,2 3 4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
CLOCK_MAX_SKEW := 40
CLOCK_MAX_SLEW := 80
CLOCK_GATE_CELL := ICGx4_ASAP7_75t_SL
# Skew schedule: the credit registers are clocked CREDIT_OFFSET ps after the other registers
# by one delay cell on their clock pins (the plan, Skew schedule).
CREDIT_GROUP ?= *u_ingress.credit_*
CREDIT_OFFSET ?= 30
CREDIT_DELAY_CELL := BUFx2_ASAP7_75t_L
# Each credit register gets a delay buffer of its own, whose flavour the ECO stage then sets.
CREDIT_FANOUT := 1
TIMED_PORTS := req_* rsp_* axi_* scan_in* scan_out*
# At 1 the tree builder may copy clock gates (flow/cts.tcl); the base keeps its gates as built.
CLOCK_GATE_COPIES ?= 0
CFG_CLOCK_LAG := 40
CFG_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
CORE_CLOCK_ROOT := u_core_clock_mux.u_mux
# Hold is repaired 20 ps past zero: after extraction the scan input paths at FF came out 3 ps
# short of a 15 ps margin.
HOLD_MARGIN := 20

# Routing settings
CLOCK_LAYERS := M4-M7
# Capacity kept back for detailed routing: more on M2 and M3, which carry the pin access of the
# cells, less from M5 up, where the router had room to spare (runs/06_global_route_mouth.rst).
ROUTE_ADJUSTMENTS ?= M2-M3 0.30 M4 0.20 M5-M7 0.10
# Share of each slew limit, in percent, that repair on the global routes keeps in hand
ROUTE_SLEW_MARGIN := 10
# ECO settings
# The ECO on the routed database aims at the margins of the earlier stages: setup and slew as on
# the global routes, and hold at FF as at the clock tree, which the routed clock wires had taken
# in part. Cells are resized only within their footprint, so that every routed cell stays put.
ECO_SETUP_MARGIN := $(SETUP_MARGIN)
ECO_HOLD_MARGIN := $(HOLD_MARGIN)
ECO_SLEW_MARGIN := $(ROUTE_SLEW_MARGIN)
# Flavours of the credit delay buffer, of one footprint, from which the ECO picks for each register
CREDIT_DELAY_CELLS := $(foreach vt,SL L R,BUFx2_ASAP7_75t_$(vt))
# Extraction of the routed database: the router's own, or at rcx OpenRCX in a session of its
# own, as sign-off extracts (flow/routed_extraction.tcl). The kit's technology LEF has no via
# resistance; the platform's RC settings give it in kilohms a cut, here in ohms.
ROUTED_EXTRACTION ?= router
CUT_RESISTANCE := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
RCX_CMD ?= openroad -no_splash -exit

# Power recovery settings
# At 1 a recovery stage on the routed database gives cells with spare setup slack a slower
# threshold flavour before the fill (flow/recover.tcl); the base goes from its ECO to the fill.
POWER_RECOVERY ?= 0
RECOVER_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
# Setup slack in ps that a cell needs to be tried in each step of the recovery, from the most
# slack down
RECOVER_STEPS ?= 200 150 110 80 60 45 35 30 26
# Each step changes its cells in this many turns, every n-th cell in a turn.
RECOVER_TURNS ?= 8
# At 1 the buffers at the leaves of the clock tree take the LVT flavour first.
RECOVER_CLOCK_LEAVES ?= 1

FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Stream settings
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := $(MACRO_MASTER)

export CORE_PERIOD_PS CFG_PERIOD_PS
export TOP NUM_BANKS THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_MASTER MACRO_LEFS MACRO_LIBS LIB_FILES
export DONT_USE_CELLS REPAIR_DONT_USE DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_SITE MACRO_HALO MACRO_CHANNEL MACRO_EDGE_GAP LONE_FACE_WIDTH
export INGRESS_WIDTH PIN_REFERENCE
export MACRO_PIN_LAYER TAP_CELL TAP_DISTANCE NORTH_PIN_SPAN PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export SCAN_ENABLE SIGNAL_LAYERS PLACE_DENSITY SETUP_MARGIN SCAN_CHAINS SCAN_BAND SCAN_OFFSET_GROUP
export ASYNC_RESETS PORT_BUFFER FAST_LIB_FILES CLOCK_LAYER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW CLOCK_GATE_CELL CLOCK_GATE_COPIES
export CREDIT_GROUP CREDIT_OFFSET CREDIT_DELAY_CELL CREDIT_FANOUT TIMED_PORTS CFG_CLOCK_LAG CFG_DELAY_BUFFER SRAM_CLOCK_BUFFER CORE_CLOCK_ROOT HOLD_MARGIN
export CLOCK_LAYERS ROUTE_ADJUSTMENTS ROUTE_SLEW_MARGIN FILL_CELLS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN CREDIT_DELAY_CELLS SDC_FUNC SDC_SHIFT
export ROUTED_EXTRACTION CUT_RESISTANCE RCX_CMD
export SPARE_COUNT SPARE_CLUSTER SPARE_MIX SPARE_TIE RECOVER_SETUP_MARGIN RECOVER_STEPS RECOVER_TURNS RECOVER_CLOCK_LEAVES

SYNTH_SETTINGS := TOP NUM_BANKS DONT_USE_CELLS LIB_FILES
FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_SITE MACRO_HALO MACRO_CHANNEL MACRO_EDGE_GAP LONE_FACE_WIDTH \
    MACRO_PIN_LAYER TAP_CELL TAP_DISTANCE NORTH_PIN_SPAN PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
    SCAN_ENABLE NUM_BANKS INGRESS_WIDTH
PDN_SETTINGS := MACRO_MASTER MACRO_HALO
PLACE_SETTINGS := REPAIR_DONT_USE SIGNAL_LAYERS PLACE_DENSITY SETUP_MARGIN SCAN_CHAINS SCAN_BAND \
    SCAN_OFFSET_GROUP ASYNC_RESETS CREDIT_GROUP CREDIT_OFFSET TIMED_PORTS PORT_BUFFER \
    SPARE_COUNT SPARE_CLUSTER SPARE_MIX SPARE_TIE
CTS_SETTINGS := DONT_USE_CELLS SIGNAL_LAYERS FAST_LIB_FILES CLOCK_LAYER CLOCK_BUFFERS CLOCK_MAX_SKEW \
    CLOCK_MAX_SLEW CLOCK_GATE_CELL CLOCK_GATE_COPIES CREDIT_GROUP CREDIT_OFFSET CREDIT_DELAY_CELL CREDIT_FANOUT TIMED_PORTS CFG_CLOCK_LAG CFG_DELAY_BUFFER \
    SRAM_CLOCK_BUFFER CORE_CLOCK_ROOT SETUP_MARGIN HOLD_MARGIN
ROUTE_SETTINGS := DONT_USE_CELLS SIGNAL_LAYERS FAST_LIB_FILES CLOCK_LAYER CLOCK_LAYERS ROUTE_ADJUSTMENTS ROUTE_SLEW_MARGIN MACRO_MASTER \
    SETUP_MARGIN HOLD_MARGIN
ECO_SETTINGS := DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS LIB_FILES FAST_LIB_FILES CREDIT_GROUP CREDIT_OFFSET \
    CREDIT_DELAY_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN MACRO_MASTER TIMED_PORTS ROUTED_EXTRACTION CUT_RESISTANCE
RECOVER_SETTINGS := DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_MAX_SLEW LIB_FILES FAST_LIB_FILES CREDIT_GROUP MACRO_MASTER RECOVER_SETUP_MARGIN RECOVER_STEPS RECOVER_TURNS RECOVER_CLOCK_LEAVES ROUTED_EXTRACTION CUT_RESISTANCE
FINAL_SETTINGS := FILL_CELLS

# Stage outputs
SYNTH_NETLIST := $(NHT_BUILD)/synth/nht_synth.v
FLOORPLAN_DB := $(NHT_BUILD)/floorplan/floorplan.odb
PDN_DB := $(NHT_BUILD)/pdn/pdn.odb
GLOBAL_PLACE_DB := $(NHT_BUILD)/global_place/global_place.odb
PLACE_DB := $(NHT_BUILD)/place/place.odb
CTS_DB := $(NHT_BUILD)/cts/cts.odb
ROUTE_DB := $(NHT_BUILD)/route/route.odb
ECO_DB := $(NHT_BUILD)/eco/eco.odb
RECOVER_DB := $(NHT_BUILD)/recover/recover.odb
FINAL_INPUT_DB := $(if $(filter 1,$(POWER_RECOVERY)),$(RECOVER_DB),$(ECO_DB))
FINAL_DB := $(NHT_BUILD)/final/nht.odb
FINAL_DEF := $(NHT_BUILD)/final/nht.def
FINAL_GDS := $(NHT_BUILD)/final/nht.gds

# Release under sign-off and hand-off: each level's metal-only change of revision 3 on the
# layout that it was released with (flow/release.mk). For nht that is release 1.3 on release 1.2,
# itself a metal-only change on FINAL_DB; a derivative's settings name its own.
RELEASE_DIR ?= eco/release_1_3
RELEASE_BUILD ?= build/nht_1_3
METAL_BASE_DB ?= $(RELEASE_1_2_DB)
METAL_BASE_DEF ?= $(RELEASE_1_2_DEF)
RELEASE_SYNTH_NETLIST := $(RELEASE_BUILD)/synth/nht_synth.v
RELEASE_DB := $(RELEASE_BUILD)/final/nht.odb
RELEASE_DEF := $(RELEASE_BUILD)/final/nht.def
RELEASE_GDS := $(RELEASE_BUILD)/final/nht.gds
# What sign-off reads, and the release's own checks in CI
SIGNOFF_INPUTS ?= gds views $(RELEASE_SYNTH_NETLIST) $(METAL_BASE_DEF)
RELEASE_CHECKS ?= base_check release_equiv
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(RELEASE_BUILD)/timing/$(mode)_$(corner).txt))

# Content stamps
# A stage reruns when the sum of its inputs' contents, its settings or the tool versions change.
# The stamp is rewritten only then, so make's dates follow content, not touches.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: synth floorplan pdn global_place place cts route eco recover final gds timing pictures check flow_ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global_place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
recover: $(RECOVER_DB)
final: $(FINAL_DB)
gds: $(RELEASE_GDS)
timing: $(TIMING_REPORTS) $(RELEASE_BUILD)/timing/clocks.txt

$(NHT_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH_SETTINGS))

$(NHT_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(if $(PIN_REFERENCE),flow/pin_places.tcl $(PIN_REFERENCE)) flow/scan.tcl flow/report_units.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS))

$(NHT_BUILD)/pdn/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(FLOORPLAN_DB) flow/pdn.tcl,$(PDN_SETTINGS))

$(NHT_BUILD)/global_place/inputs.sha256: $(PDN_DB) FORCE
	$(call content_stamp,$(PDN_DB) flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/report_units.tcl flow/clock_groups.tcl $(PNR_HOOK) $(SDC_FUNC),$(PLACE_SETTINGS))

$(NHT_BUILD)/place/inputs.sha256: $(GLOBAL_PLACE_DB) FORCE
	$(call content_stamp,$(GLOBAL_PLACE_DB) flow/place.tcl flow/report_groups.tcl flow/clock_groups.tcl $(PNR_HOOK) $(SDC_FUNC),$(PLACE_SETTINGS))

$(NHT_BUILD)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call content_stamp,$(PLACE_DB) flow/cts.tcl flow/clock_groups.tcl flow/scan.tcl flow/report_groups.tcl $(PNR_HOOK) $(CLOCK_TREE_HOOK) $(SDC_FUNC),$(CTS_SETTINGS))

$(NHT_BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call content_stamp,$(CTS_DB) flow/route.tcl flow/report_groups.tcl $(PNR_HOOK) $(SDC_FUNC),$(ROUTE_SETTINGS))

$(NHT_BUILD)/eco/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_stamp,$(ROUTE_DB) flow/eco.tcl flow/routed_extraction.tcl $(if $(filter rcx,$(ROUTED_EXTRACTION)),flow/extract_rcx.tcl) flow/clock_groups.tcl $(PNR_HOOK) $(SDC_FUNC) $(SDC_SHIFT),$(ECO_SETTINGS))

$(NHT_BUILD)/recover/inputs.sha256: $(ECO_DB) FORCE
	$(call content_stamp,$(ECO_DB) flow/recover.tcl flow/routed_extraction.tcl $(if $(filter rcx,$(ROUTED_EXTRACTION)),flow/extract_rcx.tcl) flow/clock_groups.tcl $(PNR_HOOK) $(SDC_FUNC) $(SDC_SHIFT),$(RECOVER_SETTINGS))

$(NHT_BUILD)/final/inputs.sha256: $(FINAL_INPUT_DB) FORCE
	$(call content_stamp,$(FINAL_INPUT_DB) flow/final.tcl,$(FINAL_SETTINGS))

$(FINAL_DEF): $(FINAL_DB)

# Stream
# KLayout merges the kit's cell layouts into the final DEF; the SRAM has no layout and stays a
# black box.
define gds_stream
	$(call run_logged,klayout -zz -rd def_file=$(1) -rd gds_files="$(GDS_FILES)" \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd tech_file=$(GDS_TECH) \
	    -rd out_file=$(2:.gds=.part.gds) -rd top=$(TOP) -rd allow_empty=$(GDS_ALLOW_EMPTY) \
	    -r flow/gds_merge.py,$(dir $(2))gds.log)
	mv $(2:.gds=.part.gds) $(2)
endef

# The stream follows the content of its DEF and script, so that a fresh checkout does not
# stream a layout again.
$(NHT_BUILD)/final/gds_inputs.sha256: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) flow/gds_merge.py,GDS_ALLOW_EMPTY)

$(FINAL_GDS): $(NHT_BUILD)/final/gds_inputs.sha256
	$(call gds_stream,$(FINAL_DEF),$@)

# Pictures
PICTURE_CMD ?= openroad -no_splash -exit
pictures: $(NHT_BUILD)/floorplan/floorplan.png $(NHT_BUILD)/place/place.png $(NHT_BUILD)/final/nht.png

$(NHT_BUILD)/%.png: $(NHT_BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) flow/picture.tcl > $(@:.png=.picture.log) 2>&1

$(NHT_BUILD)/floorplan/floorplan.def: $(FLOORPLAN_DB)
$(NHT_BUILD)/place/place.def: $(PLACE_DB)

$(NHT_BUILD)/final/nht.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_CMD) flow/picture.tcl > $(@:.png=.picture.log) 2>&1

# Checks
# flow_ci runs the flow through global placement, fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or a supply pin off the grid, and proves
# the netlist of that stage equal to the RTL.
flow_ci: $(NHT_BUILD)/global_place/gate_func.log $(NHT_BUILD)/global_place/gate_shift.log \
    $(NHT_BUILD)/equiv/equiv.log

check: $(NHT_BUILD)/place/check.log
	@tail -4 $<

include flow/release.mk
include tools/tools.mk
