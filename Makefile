SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 4

include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk
include formal/model.mk

.PHONY: test ci model-tests function early check-floorplan check-flow layout checks signoff handoff

# the test command of the README
test: ci

ci: model-tests function layout early check-floorplan check-flow checks

model-tests:
	$(PYTHON) -m pytest -q tests

# sign-off groups that need only the sources
function:
	signoff run signoff/tma.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

layout: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_report.log $(BUILD)/6_final.gds

early: $(BUILD)/2_place.def
	signoff run signoff/tma.toml --early $(BUILD)/2_place.def --out build/signoff/early

check-floorplan: $(BUILD)/1_floorplan.def $(BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(BUILD)/1_floorplan.def --def $(BUILD)/2_place.def \
	  --settings flow/settings/tma_$(REVISION).tcl

# router violations and negative slack must be listed in signoff/pending
check-flow: $(BUILD)/6_report.log
	$(PYTHON) scripts/check_flow.py --report $(BUILD)/6_report.log --route-log $(BUILD)/5_route.log --pending signoff/pending

checks:
	$(MAKE) equivalence scan-check NETLIST=$(BUILD)/6_final.v
	$(MAKE) x-check

# every level from a clean checkout to GDS, then the whole sign-off and the own checks
signoff: layout check-floorplan check-flow checks
	signoff run signoff/tma.toml -j $(SIGNOFF_CORES)
