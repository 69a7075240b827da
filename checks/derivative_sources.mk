# Own RTL files of the derivative nht16 against release 1.2

# The derivative was taken from release 1.2, so both files are held to the release's patched
# copies rather than to rtl/. The release's patch changes nht_cfg.sv alone, which leaves its
# nht_top.sv equal to the one in rtl/ today, but a later patch of the release's top would
# have to reach the derivative's as well.
# The same check on other files, such as a damaged copy, to see it fail:
# make derivative_sources DERIVATIVE_CFG=FILE DERIVATIVE_TOP=FILE
DERIVATIVE_CFG ?= nht16/rtl/nht_cfg.sv
DERIVATIVE_TOP ?= nht16/rtl/nht_top.sv
DERIVATIVE_BANKS := $(shell sed -n 's/^NUM_BANKS *:= *//p' nht16/flow.mk)

.PHONY: derivative_sources

derivative_sources: $(RELEASE_1_2_STAMP) checks/derivative_sources.py
	@python3 checks/derivative_sources.py --banks "$(DERIVATIVE_BANKS)" \
	    --cfg $(DERIVATIVE_CFG) $(RELEASE_1_2_SRC)/rtl/nht_cfg.sv --top $(DERIVATIVE_TOP) $(RELEASE_1_2_SRC)/rtl/nht_top.sv

# RTL file list and constraints of the grade nht16_1250 against nht16's
# The grade lists nht16's files, and a unit that it changes stands in nht16_1250/rtl/ under the
# same name. Its functional constraints are the shared ones with the grade's periods, half
# periods and port budgets (ps, from its limits) in place of nht16's. Fails on another list or
# file: make grade_sources GRADE_DESIGN=FILE GRADE_SDC=FILE
GRADE_DESIGN ?= nht16_1250/design.json
GRADE_SDC ?= constraints/nht16_1250_func.sdc
GRADE_NUMBERS := 840=800 420=400 1680=1600 380=362 340=324 760=724

.PHONY: grade_sources

grade_sources: checks/grade_sources.py
	@python3 checks/grade_sources.py $(GRADE_DESIGN) nht16/design.json nht16_1250/rtl --sdc $(GRADE_SDC) constraints/nht_func.sdc \
	    --numbers $(GRADE_NUMBERS)
