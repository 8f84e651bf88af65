MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16

# name=value pairs become edits of the constants at the top of a model
model_edits = $(foreach pair,$(1),-e 's/^  $(word 1,$(subst =, ,$(pair))): [0-9]*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/')

# $(1) run name, $(2) model file, $(3) constant edits, $(4) deadlock mode,
# $(5) empty for a run that must pass, else text that its error must contain,
# $(6) thread count if not $(MODEL_THREADS)
define model_run
MODEL_RESULTS += $(MODEL_BUILD)/$(1).ok
$(MODEL_BUILD)/$(1).ok: $(MODEL_DIR)/$(2) $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(call model_edits,$(3)) -e '' $$< > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(or $(6),$(MODEL_THREADS)) --deadlock-detection $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	  tail -n 4 $(MODEL_BUILD)/$(1).log | grep -E 'states|error' || true; \
	  if [ $$$$status = 124 ]; then echo "$(1): over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ -z "$(5)" ]; then \
	    if [ $$$$status != 0 ]; then echo "$(1): failed"; exit 1; fi; \
	  else \
	    if [ $$$$status = 0 ] || ! grep -q "$(5)" $(MODEL_BUILD)/$(1).log; then \
	      echo "$(1): expected counterexample not found"; exit 1; fi; \
	  fi
	@touch $$@
endef

READS_CONFIG := MAX_WRITES=2 MAX_READS=2

# models that must pass
$(eval $(call model_run,messages_base,sbe_messages.m,,stuck,))
$(eval $(call model_run,messages_eco,sbe_messages.m,ECO=1,stuck,))
$(eval $(call model_run,pipeline_base,sbe_pipeline.m,,off,))
$(eval $(call model_run,pipeline_eco,sbe_pipeline.m,ECO=1,off,))
$(eval $(call model_run,pipeline_reads,sbe_pipeline.m,$(READS_CONFIG),off,))
$(eval $(call model_run,pipeline_reads_no_start_stall,sbe_pipeline.m,$(READS_CONFIG) START_MATCH=0,off,))
$(eval $(call model_run,pipeline_eco_reads,sbe_pipeline.m,ECO=1 $(READS_CONFIG),off,))
$(eval $(call model_run,pipeline_eco_early_read,sbe_pipeline.m,ECO=1 READ_FROM_PICK=1,off,))
$(eval $(call model_run,pipeline_eco_no_skip,sbe_pipeline.m,ECO=1 STAGING_SKIP=0,off,))

# one fix switched off each, must give the recorded counterexample
# case_read_own_write and case_chained_empty_mask run on one thread, because with more the
# first error found can be another form of the same fault
$(eval $(call model_run,case_retire_race,sbe_pipeline.m,RETIRE_EXCLUDE=0,off,waiting entry has a live predecessor))
$(eval $(call model_run,case_staging_read_race,sbe_pipeline.m,ECO=1 STAGING_SKIP=0 READ_FROM_PICK=1,off,reads a word before its write))
$(eval $(call model_run,case_chained_empty_mask,sbe_pipeline.m,RELEASE_SNOOPED=0,off,successor not waiting,1))
$(eval $(call model_run,case_start_same_cycle,sbe_pipeline.m,$(READS_CONFIG) HOLD_FIRST_CYCLE=0,off,read misses an earlier write))
$(eval $(call model_run,case_read_after_write,sbe_pipeline.m,$(READS_CONFIG) HOLD_LIVE=0,off,read misses an earlier write))
$(eval $(call model_run,case_read_overtake,sbe_pipeline.m,$(READS_CONFIG) HOLD_HEAD=0,off,read misses an earlier write))
$(eval $(call model_run,case_hold_order,sbe_pipeline.m,$(READS_CONFIG) HOLD_YOUNGEST=0,off,read misses an earlier write))
$(eval $(call model_run,case_second_slot,sbe_pipeline.m,$(READS_CONFIG) HOLD_SECOND=0,off,read misses an earlier write))
$(eval $(call model_run,case_held_read_chain,sbe_messages.m,HOLD_FOLLOWS_CHAIN=0,stuck,no stale copy))
$(eval $(call model_run,case_read_own_write,sbe_messages.m,HOLD_SECOND=0,stuck,older than its own write,1))
$(eval $(call model_run,case_merge_snooped,sbe_pipeline.m,ECO=1 MERGE_SNOOPED=1,off,pool holds the newest data))
$(eval $(call model_run,case_merge_hold,sbe_pipeline.m,ECO=1 HOLD_ON_TARGET=0,off,read misses an earlier write))

.PHONY: model
model: $(MODEL_RESULTS)

# the counterexamples of the cases added with the second-slot hold and with the merge, condensed
# into tests/cases; entries are case:model:switches, with the switches joined by +
MODEL_TRACES := second_slot:sbe_pipeline.m:MAX_WRITES=2+MAX_READS=2+HOLD_SECOND=0 \
	hold_order:sbe_pipeline.m:MAX_WRITES=2+MAX_READS=2+HOLD_YOUNGEST=0 \
	read_own_write:sbe_messages.m:HOLD_SECOND=0 \
	merge_snooped:sbe_pipeline.m:ECO=1+MERGE_SNOOPED=1 \
	merge_hold:sbe_pipeline.m:ECO=1+HOLD_ON_TARGET=0

.PHONY: model-traces
model-traces: $(MODEL_RESULTS)
	@for item in $(MODEL_TRACES); do \
	  case=$${item%%:*}; rest=$${item#*:}; file=$${rest%%:*}; switch=$${rest#*:}; \
	  revision="base revision"; case "$$switch" in *ECO=1*) revision="ECO revision";; esac; \
	  python3 scripts/model_trace.py $(MODEL_BUILD)/case_$$case.log $$case "$$file, $$revision, $${switch//+/ }" \
	    > tests/cases/$$case.trace || exit 1; \
	  echo "tests/cases/$$case.trace"; \
	done
