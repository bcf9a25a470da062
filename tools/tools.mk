# Synthesis and layout commands, for inclusion by the top Makefile.
# Every stage reruns when the content of its inputs changes, not their dates: each stage has a
# .hash file of its inputs' checksums, rewritten only when a checksum differs.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
REVISION ?= a
BUILD ?= build/tma$(if $(filter-out a,$(REVISION)),_$(REVISION))
SYNTH_THREADS ?= 2
LAYOUT_THREADS ?= 2

export PLATFORM_DIR

SYNTH_INPUTS = rtl/files.f $(shell cat rtl/files.f) constraints/tma_func.sdc tools/synth.tcl
FLOW_COMMON = flow/stage.tcl flow/setup.tcl flow/settings/tma_$(REVISION).tcl constraints/tma_func.sdc tools/hold_repair.tcl \
  tools/setup_repair.tcl
FLOORPLAN_STEPS = floorplan macros scan_swap pins pdn
PLACE_STEPS = place

# revision A is laid out from its synthesis, and later revisions from revision A's scan-inserted
# netlist, which their settings mark so that no flip-flop is swapped and no chain stitched again
A_BUILD = build/tma
LAYOUT_NETLIST = $(if $(filter a,$(REVISION)),$(BUILD)/synth.v,$(A_BUILD)/tma_scan.v)

LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

# the checksums go to a file of this shell's own first, so that two makes in one checkout that
# check the same stage do not take each other's file
define update_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE synth floorplan place
FORCE:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb

$(BUILD)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(update_hash)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	SYNTH_FILES=rtl/files.f SYNTH_SDC=constraints/tma_func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl $@ > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }

$(BUILD)/1_floorplan.hash: $(LAYOUT_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_STEPS:%=flow/%.tcl) FORCE
	$(update_hash)

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.hash
	FLOW_INPUT=$(LAYOUT_NETLIST) FLOW_OUTPUT=$@ FLOW_STEPS="$(FLOORPLAN_STEPS)" \
	  FLOW_SETTINGS=flow/settings/tma_$(REVISION).tcl FLOW_SDC=constraints/tma_func.sdc \
	  $(LAYOUT) -log $(BUILD)/1_floorplan.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }

# the place stage also writes the scan-inserted netlist, $(BUILD)/tma_scan.v, and its DEF
$(BUILD)/2_place.hash: $(BUILD)/1_floorplan.odb $(FLOW_COMMON) $(PLACE_STEPS:%=flow/%.tcl) flow/spares.tcl FORCE
	$(update_hash)

$(BUILD)/2_place.odb: $(BUILD)/2_place.hash
	FLOW_INPUT=$(BUILD)/1_floorplan.odb FLOW_OUTPUT=$@ FLOW_STEPS="$(PLACE_STEPS)" \
	  FLOW_SETTINGS=flow/settings/tma_$(REVISION).tcl FLOW_SDC=constraints/tma_func.sdc \
	  $(LAYOUT) -log $(BUILD)/2_place.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/2_place.log; exit 1; }

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb
	@test -f $@

# revision A's build is brought up to date by a make of its own, which does nothing when it is
ifneq ($(REVISION),a)
$(A_BUILD)/synth.v $(A_BUILD)/tma_scan.v $(A_BUILD)/6_final.def: FORCE
	$(MAKE) REVISION=a BUILD=$(A_BUILD) $@
endif

$(BUILD)/2_place.def $(BUILD)/tma_scan.v $(BUILD)/tma_scan.def: $(BUILD)/2_place.odb
	@test -f $@

# clock tree, routing and finish on 8 threads, with both modes timed from the clock tree on
LATE_LAYOUT = laypnr -exit -no_splash -threads 8
LATE_COMMON = $(FLOW_COMMON) constraints/tma_shift.sdc flow/modes.tcl flow/reports.tcl
LATE_ENV = FLOW_SETTINGS=flow/settings/tma_$(REVISION).tcl FLOW_SDC=constraints/tma_func.sdc \
  FLOW_SHIFT_SDC=constraints/tma_shift.sdc

.PHONY: cts groute route final gds pictures
cts: $(BUILD)/3_cts.odb
groute: $(BUILD)/4_groute.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_report.log
gds: $(BUILD)/6_final.gds
pictures: doc/layout_$(REVISION).png doc/congestion_$(REVISION).png

$(BUILD)/3_cts.hash: $(BUILD)/2_place.odb $(LATE_COMMON) flow/cts.tcl FORCE
	$(update_hash)

$(BUILD)/3_cts.odb: $(BUILD)/3_cts.hash
	FLOW_INPUT=$(BUILD)/2_place.odb FLOW_OUTPUT=$@ FLOW_STEPS=cts $(LATE_ENV) \
	  $(LATE_LAYOUT) -log $(BUILD)/3_cts.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/3_cts.log; exit 1; }

# the global route stage also writes its congestion report
$(BUILD)/4_groute.hash: $(BUILD)/3_cts.odb $(LATE_COMMON) flow/groute.tcl FORCE
	$(update_hash)

$(BUILD)/4_groute.odb: $(BUILD)/4_groute.hash
	FLOW_INPUT=$(BUILD)/3_cts.odb FLOW_OUTPUT=$@ FLOW_STEPS=groute $(LATE_ENV) \
	  $(LATE_LAYOUT) -log $(BUILD)/4_groute.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/4_groute.log; exit 1; }

$(BUILD)/5_route.hash: $(BUILD)/4_groute.odb $(LATE_COMMON) flow/route.tcl tools/routed_repair.tcl FORCE
	$(update_hash)

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	FLOW_INPUT=$(BUILD)/4_groute.odb FLOW_OUTPUT=$@ FLOW_STEPS=route $(LATE_ENV) \
	  $(LATE_LAYOUT) -log $(BUILD)/5_route.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/5_route.log; exit 1; }

# the finish stage also writes the final netlist, $(BUILD)/6_final.v
$(BUILD)/6_final.hash: $(BUILD)/5_route.odb $(LATE_COMMON) flow/finish.tcl FORCE
	$(update_hash)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	FLOW_INPUT=$(BUILD)/5_route.odb FLOW_OUTPUT=$@ FLOW_STEPS=finish $(LATE_ENV) \
	  $(LATE_LAYOUT) -log $(BUILD)/6_final.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/6_final.log; exit 1; }

# timing on extracted parasitics, in a session of its own, since extraction drops the router's
# patches from the database
$(BUILD)/6_report.log: $(BUILD)/6_final.odb $(LATE_COMMON) flow/report.tcl flow/clock_report.tcl
	FLOW_INPUT=$(BUILD)/6_final.odb FLOW_OUTPUT=$@ FLOW_STEPS=report $(LATE_ENV) \
	  $(LATE_LAYOUT) -log $@ flow/stage.tcl > /dev/null \
	  || { tail -20 $@; exit 1; }

$(BUILD)/3_cts.def: $(BUILD)/3_cts.odb
	@test -f $@

$(BUILD)/4_groute.def $(BUILD)/4_groute_congestion.rpt: $(BUILD)/4_groute.odb
	@test -f $@

$(BUILD)/5_route.def: $(BUILD)/5_route.odb
	@test -f $@

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@

# these two steps run KLayout and OpenROAD, not the tools above
$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --top tma --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' --output $@

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

doc/layout_$(REVISION).png: $(BUILD)/6_final.def scripts/layout_image.tcl
	IMAGE_DEF=$< IMAGE_WIDTH=500 IMAGE_OUTPUT=$@ $(PICTURE) > $(BUILD)/layout_image.log 2>&1

$(BUILD)/4_groute_congestion.png: $(BUILD)/4_groute.def $(BUILD)/4_groute_congestion.rpt scripts/layout_image.tcl
	IMAGE_DEF=$< IMAGE_MARKERS=$(BUILD)/4_groute_congestion.rpt IMAGE_WIDTH=500 IMAGE_OUTPUT=$@ \
	  $(PICTURE) > $(BUILD)/congestion_image.log 2>&1

# the global route's overflow of each revision, kept beside the layout pictures
doc/congestion_$(REVISION).png: $(BUILD)/4_groute_congestion.png
	cp $< $@
