# Testbench runs in Verilator: make sim, or make sim TEST=name SEED=n
# make DESIGN=nht16 sim runs the derivative's RTL in a build folder of its own.

SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.840
SIM_TESTS := workload repeat_one conflict table ecc core_reset cfg_reset both_resets saturate axi_errors hazards \
	counter_clear
SEED ?= 1

# Sources of a derivative or a release
# Their RTL and bench are those of a design file: a derivative's own, with release 1.2's
# patched bench, or a release's (SIM_DESIGN_FILE), with its patched copies. The cell and SRAM
# models come from tb/. The file list is rewritten only when it changes, so a changed list
# rebuilds the binary. SIM_RTL_FILES runs other RTL, such as a damaged copy, to see the bench fail.
SIM_DESIGN_FILE ?= $(DESIGN_FILE)
ifneq ($(filter-out design.json,$(SIM_DESIGN_FILE)),)
SIM_BUILD ?= build/tb_$(DESIGN)
SIM_FILE_LIST := $(SIM_BUILD)/files.f
SIM_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN_FILE)"))["files"]))')
SIM_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN_FILE)"))["bench"]["files"]))')
SIM_SOURCES := $(SIM_RTL_FILES) $(filter tb/models/%,$(shell grep -v '^\s*$$' tb/files.f)) $(SIM_BENCH_FILES)
SIM_INCLUDE := $(dir $(firstword $(SIM_BENCH_FILES)))
TEST ?= $(RELEASE_SIM_TESTS)

$(SIM_FILE_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
else
SIM_BUILD ?= build/tb
SIM_FILE_LIST := tb/files.f
SIM_SOURCES := $(shell grep -v '^\s*$$' tb/files.f)
SIM_INCLUDE := tb
TEST ?= $(SIM_TESTS)
endif

SIM_BINARY := $(SIM_BUILD)/verilator/nht_tb

# Registers and memories start random, as in the gate-level runs.
SIM_VERILATOR_FLAGS := --binary --timing --assert -j $(SIM_THREADS) --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-LATCH
SIM_SEED_FLAGS = +seed=$(1) +verilator+rand+reset+2 +verilator+seed+$(1) +period_ns=$(SIM_PERIOD_NS)
SIM_RUN_FLAGS = $(call SIM_SEED_FLAGS,$(SEED))

# A run passes when its last line of its own is BENCH PASS; the simulator's closing lines
# start with a dash.
SIM_VERDICT = grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS' \
	&& ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)

$(SIM_BINARY): $(SIM_FILE_LIST) $(SIM_SOURCES) tb/sim.mk
	@mkdir -p $(SIM_BUILD)
	verilator $(SIM_VERILATOR_FLAGS) --top-module nht_tb -I$(SIM_INCLUDE) -f $(SIM_FILE_LIST) --Mdir $(SIM_BUILD)/verilator -o nht_tb

.PHONY: sim
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; start=$$(date +%s.%N); \
	for test in $(TEST); do \
	  log=$(SIM_BUILD)/logs/$$test.log; \
	  $(SIM_BINARY) +test=$$test $(SIM_RUN_FLAGS) > $$log 2>&1; \
	  if $(call SIM_VERDICT,$$log); then echo "PASS $$test"; \
	  else echo "FAIL $$test: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(echo $(TEST) | wc -w) runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	test $$failed -eq 0

# Seed sweep: make sim_seeds TEST=name SEEDS="1 2 3"
SEEDS ?= 1 2 3

.PHONY: sim_seeds
sim_seeds: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; start=$$(date +%s.%N); \
	for seed in $(SEEDS); do \
	  for test in $(TEST); do \
	    log=$(SIM_BUILD)/logs/$$test.$$seed.log; \
	    $(SIM_BINARY) +test=$$test $(call SIM_SEED_FLAGS,$$seed) > $$log 2>&1; \
	    if $(call SIM_VERDICT,$$log); then echo "PASS $$test seed $$seed"; \
	    else echo "FAIL $$test seed $$seed: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$(($$(echo $(SEEDS) | wc -w) * $$(echo $(TEST) | wc -w))) runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	test $$failed -eq 0
