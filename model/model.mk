# Murphi models of the lookup pipeline and the command handshake

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model
MODEL_POP_STAGES ?= 1
MODEL_NAMES := lookup_pipeline cmd_handshake

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# model sources, with the pop return stages from the command line
	@sed 's/^  POP_STAGES: 1;/  POP_STAGES: $(MODEL_POP_STAGES);/' model/lookup_pipeline.m > $(MODEL_BUILD)/lookup_pipeline.m
	@cp model/cmd_handshake.m $(MODEL_BUILD)/cmd_handshake.m

# generate, compile and check
	@set -e; \
	for name in $(MODEL_NAMES); do \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'Assertion failed|Invariant|liveness|cover|error\(s\) found|No error found|states, ' $(MODEL_BUILD)/$$name.log | grep -vE 'constraints remaining|constraints proved' || true; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model: $$name FAILED in $$seconds s, trace in $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  echo "model: $$name passed in $$seconds s"; \
	done
