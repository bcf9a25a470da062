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
FLOW_COMMON = flow/stage.tcl flow/setup.tcl flow/settings/tma_$(REVISION).tcl constraints/tma_func.sdc
FLOORPLAN_STEPS = floorplan macros scan_swap pins pdn
PLACE_STEPS = place

LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

define update_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

$(BUILD)/1_floorplan.hash: $(BUILD)/synth.v $(FLOW_COMMON) $(FLOORPLAN_STEPS:%=flow/%.tcl) FORCE
	$(update_hash)

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.hash
	FLOW_INPUT=$(BUILD)/synth.v FLOW_OUTPUT=$@ FLOW_STEPS="$(FLOORPLAN_STEPS)" \
	  FLOW_SETTINGS=flow/settings/tma_$(REVISION).tcl FLOW_SDC=constraints/tma_func.sdc \
	  $(LAYOUT) -log $(BUILD)/1_floorplan.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }

# the place stage also writes the scan-inserted netlist, $(BUILD)/tma_scan.v
$(BUILD)/2_place.hash: $(BUILD)/1_floorplan.odb $(FLOW_COMMON) $(PLACE_STEPS:%=flow/%.tcl) FORCE
	$(update_hash)

$(BUILD)/2_place.odb: $(BUILD)/2_place.hash
	FLOW_INPUT=$(BUILD)/1_floorplan.odb FLOW_OUTPUT=$@ FLOW_STEPS="$(PLACE_STEPS)" \
	  FLOW_SETTINGS=flow/settings/tma_$(REVISION).tcl FLOW_SDC=constraints/tma_func.sdc \
	  $(LAYOUT) -log $(BUILD)/2_place.log flow/stage.tcl > /dev/null \
	  || { tail -20 $(BUILD)/2_place.log; exit 1; }

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb
	@test -f $@

$(BUILD)/2_place.def $(BUILD)/tma_scan.v: $(BUILD)/2_place.odb
	@test -f $@
