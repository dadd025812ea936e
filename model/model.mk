MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_FLAGS = --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := fsa_messages fsa_reorder_pipeline

# model:constant pairs, each cleared to plant one fault that the checker must find
MODEL_FAULTS := \
  fsa_reorder_pipeline:GRANT_FIRST \
  fsa_reorder_pipeline:OWN_NUMBER \
  fsa_reorder_pipeline:STEP_SILENT \
  fsa_reorder_pipeline:STEP_HEAD \
  fsa_reorder_pipeline:STEP_FLAG \
  fsa_reorder_pipeline:SKIP_ARRIVAL \
  fsa_reorder_pipeline:SKIP_SPAN \
  fsa_reorder_pipeline:SKIP_RESTART \
  fsa_reorder_pipeline:RESTART_HOLD \
  fsa_reorder_pipeline:SLOT_HOLD \
  fsa_reorder_pipeline:FORCED_READ \
  fsa_reorder_pipeline:ROW_TAKEN \
  fsa_reorder_pipeline:WALK_CLAIM \
  fsa_reorder_pipeline:STALE_MARK \
  fsa_reorder_pipeline:STALE_READ \
  fsa_reorder_pipeline:STALE_FORCED \
  fsa_reorder_pipeline:DUE_LATCH \
  fsa_reorder_pipeline:COUNT_ONCE \
  fsa_reorder_pipeline:COUNT_OTHER \
  fsa_messages:SYNC_RESTARTS \
  fsa_messages:LATE_FLAGS_LOST \
  fsa_messages:RESYNC_GUARD

.PHONY: model model-fault

model:
	mkdir -p $(MODEL_BUILD)
	set -e; for name in $(MODELS); do \
	  rumur $(MODEL_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep 'rules fired' $(MODEL_BUILD)/$$name.log | tail -1)"; \
	done

# every planted fault must end in an error trace
model-fault:
	mkdir -p $(MODEL_BUILD)
	set -e; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; constant=$${fault##*:}; variant=$(MODEL_BUILD)/fault_$$constant; \
	  sed "s/^\(  $$constant:\) true;/\1 false;/" $(MODEL_SOURCE)/$$name.m > $$variant.m; \
	  grep -q "^  $$constant: false;" $$variant.m; \
	  rumur $(MODEL_FLAGS) --output $$variant.c $$variant.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; then \
	    echo "$$constant: no error found"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $$variant.log || { echo "$$constant: run did not finish"; exit 1; }; \
	  echo "$$constant: $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
