SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 4
# more options of the sign-off command for 'make signoff': --record writes the figures to runs/signoff.csv,
# --release applies the release bars
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk
include tools/bench.mk
include formal/model.mk

.PHONY: test ci model-tests function early check-floorplan check-flow check-pins layout checks signoff handoff \
  revision-b

# the test command of the README
test: ci

ci: model-tests function layout early check-floorplan check-flow checks revision-b

# revision B in a make of its own, since the build folder and the settings follow REVISION
revision-b:
	$(MAKE) REVISION=b BUILD=build/tma_b layout early check-floorplan check-flow check-pins checks

model-tests:
	$(PYTHON) -m pytest -q tests

# sign-off groups that need only the sources
function:
	signoff run signoff/tma.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

layout: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_report.log $(BUILD)/6_final.gds

# each revision has a sign-off configuration of its own
SIGNOFF_NAME = tma$(if $(filter-out a,$(REVISION)),_$(REVISION))
SIGNOFF_EARLY = build/signoff/early$(if $(filter-out a,$(REVISION)),_$(REVISION))

early: $(BUILD)/2_place.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/2_place.def --out $(SIGNOFF_EARLY)

check-floorplan: $(BUILD)/1_floorplan.def $(BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(BUILD)/1_floorplan.def --def $(BUILD)/2_place.def \
	  --settings flow/settings/tma_$(REVISION).tcl

# router violations and negative slack must be listed in signoff/pending
# revision B is held to at most 96,150 placed cells without taps and fill, and to 66% utilization
check-flow: $(BUILD)/6_report.log
	$(PYTHON) scripts/check_flow.py --report $(BUILD)/6_report.log --route-log $(BUILD)/5_route.log --pending signoff/pending \
	  $(if $(filter b,$(REVISION)),--max-cells 96150 --max-utilization 66.0)

# revision B is proved against revision A's scan-inserted netlist as well as the RTL, and has no
# synthesis of its own to simulate from reset
checks:
	$(MAKE) equivalence scan-check NETLIST=$(BUILD)/6_final.v
ifeq ($(REVISION),a)
	$(MAKE) x-check
else
	$(MAKE) equivalence-scan NETLIST=$(BUILD)/6_final.v
endif

# west, north and south pins where revision A has them, east pins in its order on the new edge
ifeq ($(REVISION),a)
check-pins:
	$(MAKE) REVISION=b BUILD=build/tma_b check-pins
else
check-pins: $(A_BUILD)/6_final.def $(BUILD)/6_final.def
	$(PYTHON) scripts/compare_pins.py $(A_BUILD)/6_final.def $(BUILD)/6_final.def
endif

# every level from a clean checkout to GDS, then the whole sign-off and the own checks; revision B
# follows revision A, since whole sign-off runs go one at a time
signoff: layout check-floorplan check-flow checks $(if $(filter a,$(REVISION)),,check-pins)
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
ifeq ($(REVISION),a)
	$(MAKE) REVISION=b BUILD=build/tma_b signoff
endif

# power by class from the last whole sign-off run of the revision, which writes to build/signoff/NAME
.PHONY: power-classes
power-classes:
	$(PYTHON) scripts/power_classes.py build/signoff/$(SIGNOFF_NAME) --netlist $(BUILD)/6_final.v
