# Simulations of the target checks, in Poppy

CHECK_SIM_CMD ?= poppy sim
CHECK_SIM_FLAGS ?= --seed 1 --build-threads 3 --cache $(CHECKS_BUILD)/poppy-cache
# Netlists run without the kit models' specify blocks, whose path delays are zero anyway.
CHECK_GATE_FLAGS ?= -nospecify

# Run a simulation and keep its log. It passes on exit 0 with the testbench's own PASS line,
# which a run that ends early never prints.
define check_sim
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECK_SIM_CMD) $(CHECK_SIM_FLAGS) $(1) > $(2) 2>&1; status=$$?; \
	    grep -E '^(XCHECK|SCAN|PATH|ERROR)' $(2); \
	    [ $$status -eq 0 ] && grep -qE '^$(3) PASS' $(2)
endef

.PHONY: reset_xcheck reset_xcheck_rtl reset_xcheck_gate

reset_xcheck: reset_xcheck_rtl reset_xcheck_gate

reset_xcheck_rtl: $(CHECKS_BUILD)/reset_rtl.f
	$(call check_sim,-f $< --top reset_xcheck_tb +core_reset_cycles=$(RESET_CORE_CYCLES) \
	    +cfg_reset_cycles=$(RESET_CFG_CYCLES),$(CHECKS_BUILD)/reset_rtl.log,XCHECK)

reset_xcheck_gate: $(CHECKS_BUILD)/reset_gate.f
	$(call check_sim,-f $< --top reset_xcheck_tb $(CHECK_GATE_FLAGS) +core_reset_cycles=$(RESET_CORE_CYCLES) \
	    +cfg_reset_cycles=$(RESET_CFG_CYCLES),$(CHECKS_BUILD)/reset_gate.log,XCHECK)

scan_shift: $(CHECKS_BUILD)/scan_shift.f $(CHECKS_BUILD)/scan/chains.f
	$(call check_sim,-f $< -f $(CHECKS_BUILD)/scan/chains.f --top scan_shift_tb $(CHECK_GATE_FLAGS),$(CHECKS_BUILD)/scan_shift.log,SCAN)

uncontended_path: $(CHECKS_BUILD)/uncontended_path.f
	$(call check_sim,-f $< --top uncontended_path_tb +limit=$(UNCONTENDED_LIMIT),$(CHECKS_BUILD)/uncontended_path.log,PATH)
