# Testbench runs in Poppy: make poppy_sim, or make poppy_sim TEST=name SEED=n
# Poppy's own closing lines start with "poppy: " and are left out of the verdict.
# It reads the file list of tb/sim.mk, so DESIGN=nht16 runs the 16-bank RTL as make sim does.

ifndef SIM_TESTS
include tb/sim.mk
endif

POPPY_CMD ?= poppy
POPPY_CACHE ?= $(SIM_BUILD)/poppy-cache

.PHONY: poppy_sim
poppy_sim: $(SIM_FILE_LIST) $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)/poppy-logs
	@failed=0; start=$$(date +%s.%N); \
	for test in $(TEST); do \
	  log=$(SIM_BUILD)/poppy-logs/$$test.log; \
	  $(POPPY_CMD) sim -f $(SIM_FILE_LIST) -I$(SIM_INCLUDE) --top nht_tb --cache $(POPPY_CACHE) --build-threads $(SIM_THREADS) \
	    --seed $(SEED) +test=$$test +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -v '^poppy: ' $$log > $$log.bench; \
	  if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log.bench); then echo "PASS $$test"; \
	  else echo "FAIL $$test (exit $$status): $$(grep -m 1 -E 'ERROR|BENCH FAIL' $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(echo $(TEST) | wc -w) runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	test $$failed -eq 0
