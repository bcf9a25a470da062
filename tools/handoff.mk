# Hand-off views of the routed block, for inclusion by the top Makefile after tools.mk.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,tma.gds tma.lef tma.v tma_pins.csv) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tma_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tma_$(corner).lib $(HANDOFF)/tma_$(corner).spef)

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

# each corner in a session of its own, timed on its own extraction
$(HANDOFF)/tma_%.lib $(HANDOFF)/tma_%.spef: $(BUILD)/6_final.odb flow/views.tcl constraints/tma_views.sdc constraints/tma_func.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_CORNER=$* VIEWS_REVISION=$(REVISION) VIEWS_SDC=constraints/tma_views.sdc \
	  VIEWS_DIR=$(HANDOFF) $(LAYOUT) -log $(HANDOFF)/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/views_$*.log; exit 1; }

$(HANDOFF)/tma.lef $(HANDOFF)/tma_func.sdc $(HANDOFF)/tma_shift.sdc &: $(BUILD)/6_final.odb flow/abstract.tcl \
  flow/setup.tcl flow/modes.tcl constraints/tma_func.sdc constraints/tma_shift.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_DIR=$(HANDOFF) FLOW_SDC=constraints/tma_func.sdc FLOW_SHIFT_SDC=constraints/tma_shift.sdc \
	  $(LAYOUT) -log $(HANDOFF)/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# the views against the routed DEF, and each corner's Liberty against the block's own timing
handoff-check: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_views.py --views $(HANDOFF) --def $(BUILD)/6_final.def \
	  --sdc constraints/tma_views.sdc --jobs $(HANDOFF_CHECK_JOBS) \
	  $(if $(filter-out a,$(REVISION)),--reference-pins $(HANDOFF_REFERENCE))

# the same comparison of the Liberty views over every port, not one of each edge (about half an
# hour a corner); not part of CI
handoff-check-all: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_views.py --views $(HANDOFF) --def $(BUILD)/6_final.def \
	  --sdc constraints/tma_views.sdc --jobs $(HANDOFF_CHECK_JOBS) --all-ports
