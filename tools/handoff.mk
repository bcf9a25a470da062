# Hand-off views of the routed block, for inclusion by the top Makefile after tools.mk.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,tma.gds tma.lef tma.v tma.sdc tma_pins.csv) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tma_$(corner).lib $(HANDOFF)/tma_$(corner).spef)

.PHONY: handoff handoff-check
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
	VIEWS_INPUT=$< VIEWS_CORNER=$* VIEWS_SDC=constraints/tma_views.sdc VIEWS_DIR=$(HANDOFF) \
	  $(LAYOUT) -log $(HANDOFF)/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/views_$*.log; exit 1; }

$(HANDOFF)/tma.lef $(HANDOFF)/tma.sdc &: $(BUILD)/6_final.odb flow/abstract.tcl flow/setup.tcl constraints/tma_func.sdc
	@mkdir -p $(@D)
	VIEWS_INPUT=$< VIEWS_SDC=constraints/tma_func.sdc VIEWS_DIR=$(HANDOFF) \
	  $(LAYOUT) -log $(HANDOFF)/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# the views load in the open tools, as the top reads them
handoff-check: $(HANDOFF_VIEWS)
	printf 'read_lef %s\nread_lef %s\nputs "tma pins: [llength [[[ord::get_db] findMaster tma] getMTerms]]"\n' \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/tma.lef > $(HANDOFF)/check_lef.tcl
	openroad -exit -no_splash $(HANDOFF)/check_lef.tcl > $(HANDOFF)/check_lef.log 2>&1
	@! grep -E '^\[(ERROR|WARNING)' $(HANDOFF)/check_lef.log
	@grep "tma pins" $(HANDOFF)/check_lef.log
	for corner in $(HANDOFF_CORNERS); do \
	  printf 'read_liberty %s\nputs "tma_%s pins: [llength [get_lib_pins tma_%s/tma/*]]"\n' \
	    $(HANDOFF)/tma_$$corner.lib $$corner $$corner > $(HANDOFF)/check_$$corner.tcl; \
	  sta -no_splash -exit $(HANDOFF)/check_$$corner.tcl > $(HANDOFF)/check_$$corner.log 2>&1 || exit 1; \
	  ! grep -E 'Error|Warning' $(HANDOFF)/check_$$corner.log || exit 1; \
	  grep "pins:" $(HANDOFF)/check_$$corner.log || exit 1; \
	done
