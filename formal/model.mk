RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_DIR ?= build/formal

# name, source, deadlock mode, constant substitution
define model_source
$(MODEL_DIR)/$(1).m: $(2) | $(MODEL_DIR)
	sed -e '$(4)' $(2) > $$@

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(3) --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(MODEL_DIR):
	mkdir -p $@

$(eval $(call model_source,slots,formal/slots.m,stuck,))
$(eval $(call model_source,pipeline,formal/pipeline.m,off,))
$(eval $(call model_source,pipeline_snoop,formal/pipeline.m,off,s/^  ARRIVAL: 0;/  ARRIVAL: 2;/))

MODELS := slots pipeline pipeline_snoop

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -A3 'error trace for\|violated' $(MODEL_DIR)/$$name.log; exit 1; \
	  fi; \
	  grep 'states, ' $(MODEL_DIR)/$$name.log; \
	done

# each rule of the queue removed in turn must give its counterexample
$(eval $(call model_source,no_close_in_pick,formal/pipeline.m,off,s/^  CLOSE_IN_PICK_CYCLE: true;/  CLOSE_IN_PICK_CYCLE: false;/))
$(eval $(call model_source,fast_past_read,formal/pipeline.m,off,s/^  FAST_WAITS_FOR_READ_STAGE: true;/  FAST_WAITS_FOR_READ_STAGE: false;/))
$(eval $(call model_source,piece_resources,formal/pipeline.m,off,s/^  PIECE_RESOURCES: true;/  PIECE_RESOURCES: false;/))
$(eval $(call model_source,slot_snoop,formal/pipeline.m,off,s/^  ARRIVAL: 0;/  ARRIVAL: 1;/))

no_close_in_pick_expect := store request carries stale staging data
fast_past_read_expect := request out of allocation order
piece_resources_expect := no free slot for a piece of an allocated row
slot_snoop_expect := every row finishes

VARIANTS := no_close_in_pick fast_past_read piece_resources slot_snoop

.PHONY: model-variants
model-variants: $(addprefix $(MODEL_DIR)/,$(VARIANTS))
	@$(foreach name,$(VARIANTS), \
	  echo "variant $(name)"; \
	  if $(MODEL_DIR)/$(name) > $(MODEL_DIR)/$(name).log 2>&1; then \
	    echo "variant $(name) found no error"; exit 1; \
	  fi; \
	  grep -q '$($(name)_expect)' $(MODEL_DIR)/$(name).log || exit 1;)

SBY ?= sby
COLLISION_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv) $(wildcard formal/*.sv formal/*.sby)

# name, sby file, task, expected status
define collision_run
	MODEL_DIR=$(MODEL_DIR) $(SBY) -f -d $(MODEL_DIR)/$(1) $(2) $(3) > $(MODEL_DIR)/$(1).log 2>&1 || true
	@grep -h 'summary: .*\(failed\|Elapsed clock\)' $(MODEL_DIR)/$(1).log || true
	@grep -qx '$(4)' <(cut -d' ' -f1 $(MODEL_DIR)/$(1)/status 2>/dev/null) || \
	  { echo "$(1): expected $(4), got $$(cat $(MODEL_DIR)/$(1)/status 2>/dev/null)"; exit 1; }
endef

# a same-entry read and write in one cycle: the merge buffer has one, a stale piece-1 read of an
# unsplit row in the cycle that row's line is written, so its check must find a trace
.PHONY: collision collision-proof collision-variant
collision: $(COLLISION_SOURCES) | $(MODEL_DIR)
	$(call collision_run,merge_collision,formal/merge_collision.sby,,FAIL)
	$(call collision_run,store_collision_bounded,formal/store_collision.sby,bounded,PASS)

# the store staging buffer's unbounded proof, which has not finished within its time limit
collision-proof: $(COLLISION_SOURCES) | $(MODEL_DIR)
	$(call collision_run,store_collision,formal/store_collision.sby,prove,PASS)

# a store piece may join a slot in its pick cycle once the guard is removed
$(MODEL_DIR)/unguarded/tma_slots.sv: rtl/tma_slots.sv | $(MODEL_DIR)
	mkdir -p $(dir $@)
	sed -e 's/ && (slot_closed\[slot\] || pick_select\[slot\])/ \&\& slot_closed[slot]/' $< > $@
	! cmp -s $< $@

collision-variant: $(MODEL_DIR)/unguarded/tma_slots.sv $(COLLISION_SOURCES)
	$(call collision_run,store_collision_unguarded,formal/store_collision.sby,unguarded,FAIL)
