# Equivalence, scan shift and reset simulations of the netlists, for inclusion by the top
# Makefile after tools.mk. NETLIST is the netlist under test (build/tma/6_final.v once routed).

PYTHON ?= python3
NETLIST ?= $(BUILD)/2_place.v
# a later revision has no synthesis of its own: it checks against revision A's
SYNTH_NETLIST ?= $(if $(filter a,$(REVISION)),$(BUILD),$(A_BUILD))/synth.v
SCAN_NETLIST ?= $(A_BUILD)/tma_scan.v
CHECK_DIR ?= $(BUILD)/checks
EQUIVALENCE_THREADS ?= 2
EQUIVALENCE_BUDGET ?= 3600
SIMULATION_SEED ?= 1
SCAN_CHAINS ?= $(BUILD)/handoff/tma_chains.csv

.PHONY: equivalence equivalence-scan scan-check x-check

$(BUILD)/2_place.v: $(BUILD)/2_place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) -log $(BUILD)/2_place_netlist.log tools/write_netlist.tcl > /dev/null \
	  || { tail -20 $(BUILD)/2_place_netlist.log; exit 1; }

# the synthesis stages guide eqcheck's search; the run that writes them must give the netlist
# of the build again, byte for byte, or they describe another netlist
$(CHECK_DIR)/stages/ladder.txt: $(SYNTH_NETLIST)
	@rm -rf $(@D) $(CHECK_DIR)/stages_synth
	@mkdir -p $(CHECK_DIR)/stages_synth
	SYNTH_FILES=rtl/files.f SYNTH_SDC=constraints/tma_func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_STAGES=$(abspath $(@D)) gatesyn tools/synth_stages.tcl $(CHECK_DIR)/stages_synth/synth.v \
	  > $(CHECK_DIR)/stages_synth/synth.log 2>&1 || { tail -20 $(CHECK_DIR)/stages_synth/synth.log; exit 1; }
	@cmp -s $(CHECK_DIR)/stages_synth/synth.v $(SYNTH_NETLIST) \
	  || { echo "the synthesis with stages differs from $(SYNTH_NETLIST)"; exit 1; }

equivalence: $(NETLIST) $(CHECK_DIR)/stages/ladder.txt
	$(PYTHON) tools/equivalence.py --netlist $(NETLIST) --stages $(CHECK_DIR)/stages \
	  --work $(CHECK_DIR)/equivalence_$(notdir $(basename $(NETLIST))) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

# the netlist against revision A's scan-inserted one with scan_en free, so that the chains count too
equivalence-scan: $(NETLIST) $(SCAN_NETLIST)
	$(PYTHON) tools/netlist_equivalence.py --golden $(SCAN_NETLIST) --netlist $(NETLIST) \
	  --work $(CHECK_DIR)/equivalence_scan_$(notdir $(basename $(NETLIST))) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

# The description of the chains is a hand-off view written from the routed netlist. It is traced
# here again from the scan outputs back, and every chain is flushed in the simulator, which must
# take exactly the described length and inversion.
scan-check: $(NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan_shift
	poppy sim -f $(CHECK_DIR)/scan_shift/scan_shift.f --top scan_shift_tb -nospecify --seed $(SIMULATION_SEED) \
	  > $(CHECK_DIR)/scan_shift/simulation.log 2>&1 || { tail -30 $(CHECK_DIR)/scan_shift/simulation.log; exit 1; }
	@grep "scan shift:" $(CHECK_DIR)/scan_shift/simulation.log | tail -3
	@grep -q "scan shift: PASS" $(CHECK_DIR)/scan_shift/simulation.log

x-check: $(SYNTH_NETLIST)
	$(PYTHON) scripts/x_check.py --netlist $(SYNTH_NETLIST) --out $(CHECK_DIR)/x_check
	poppy sim -f $(CHECK_DIR)/x_check/rtl.f --top x_check_tb --seed $(SIMULATION_SEED) \
	  > $(CHECK_DIR)/x_check/rtl.log 2>&1 || { tail -30 $(CHECK_DIR)/x_check/rtl.log; exit 1; }
	@grep -q "x check: PASS" $(CHECK_DIR)/x_check/rtl.log
	poppy sim -f $(CHECK_DIR)/x_check/netlist.f --top x_check_tb -nospecify --seed $(SIMULATION_SEED) \
	  > $(CHECK_DIR)/x_check/netlist.log 2>&1 || { tail -30 $(CHECK_DIR)/x_check/netlist.log; exit 1; }
	@grep "x check:" $(CHECK_DIR)/x_check/netlist.log | tail -2
	@grep -q "x check: PASS" $(CHECK_DIR)/x_check/netlist.log
