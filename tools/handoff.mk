# Hand-off views of the routed block, for inclusion by the top Makefile after tools.mk.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,tma.gds tma.lef tma.v tma_pins.csv tma_chains.csv tma_scan_enable.csv) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tma_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tma_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tma_$(mode)_$(corner).lib))

# revision A's pin table, against which another revision's pins are checked
HANDOFF_REFERENCE ?= build/tma/handoff/tma_pins.csv
HANDOFF_CHECK_JOBS ?= 3

.PHONY: handoff handoff-check handoff-check-all
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/tma.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tma.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tma_pins.csv: $(BUILD)/6_final.def scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py --def $< --output $@

# the scan chains as stitched in the routed netlist, for the top's test
$(HANDOFF)/tma_chains.csv: $(BUILD)/6_final.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $< --revision $(REVISION) --output $@

# scan_en's insertion delay and slowest transition at the scan enable pins, at SS, with the shift
# constraints' port driver
$(HANDOFF)/tma_scan_enable.csv: $(BUILD)/6_final.odb flow/scan_enable.tcl flow/corner.tcl constraints/tma_shift.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_REVISION=$(REVISION) VIEWS_SDC=constraints/tma_shift.sdc VIEWS_DIR=$(HANDOFF) \
	  $(LAYOUT) -log $(HANDOFF)/scan_enable.log flow/scan_enable.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/scan_enable.log; exit 1; }

# each mode and corner in a session of its own; the functional session extracts the corner's
# parasitics, on which the shift session times too
$(HANDOFF)/tma_func_%.lib $(HANDOFF)/tma_%.spef: $(BUILD)/6_final.odb flow/views.tcl flow/corner.tcl tools/timing_model.tcl constraints/tma_views.sdc \
  constraints/tma_func.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_REVISION=$(REVISION) VIEWS_SDC=constraints/tma_views.sdc \
	  VIEWS_DIR=$(HANDOFF) $(LAYOUT) -log $(HANDOFF)/views_func_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/views_func_$*.log; exit 1; }

$(HANDOFF)/tma_shift_%.lib: $(BUILD)/6_final.odb $(HANDOFF)/tma_%.spef flow/views.tcl flow/corner.tcl tools/timing_model.tcl constraints/tma_views_shift.sdc \
  constraints/tma_shift.sdc
	VIEWS_INPUT=$< VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_REVISION=$(REVISION) VIEWS_SDC=constraints/tma_views_shift.sdc \
	  VIEWS_DIR=$(HANDOFF) $(LAYOUT) -log $(HANDOFF)/views_shift_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/views_shift_$*.log; exit 1; }

$(HANDOFF)/tma.lef $(HANDOFF)/tma_func.sdc $(HANDOFF)/tma_shift.sdc &: $(BUILD)/6_final.odb flow/abstract.tcl \
  flow/setup.tcl flow/modes.tcl constraints/tma_func.sdc constraints/tma_shift.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_DIR=$(HANDOFF) FLOW_SDC=constraints/tma_func.sdc FLOW_SHIFT_SDC=constraints/tma_shift.sdc \
	  $(LAYOUT) -log $(HANDOFF)/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# the views against the routed DEF, and each mode's and corner's Liberty against the block's own
# timing
HANDOFF_CHECK = $(PYTHON) scripts/check_views.py --views $(HANDOFF) --def $(BUILD)/6_final.def \
  --sdc constraints/tma_views.sdc --shift-sdc constraints/tma_views_shift.sdc --jobs $(HANDOFF_CHECK_JOBS)

handoff-check: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) $(if $(filter-out a,$(REVISION)),--reference-pins $(HANDOFF_REFERENCE))

# the same comparison of the Liberty views over every port, not one of each edge (about half an
# hour a view); not part of CI
handoff-check-all: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --all-ports
