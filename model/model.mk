# Protocol and pipeline models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# The passing runs print no trace, so they skip the bookkeeping that keeps
# scalarset names stable along a trace.
MODEL_PASS_FLAGS ?= --scalarset-schedules off

# Each run is NAME:SOURCE:CONSTANT=VALUE,... and keeps the file's own value
# of every constant it leaves out.
MODEL_RUNS := \
  protocol_traffic:protocol: \
  protocol_maintenance:protocol:LINES=2,MAINT_COMMANDS=2 \
  pipeline:pipeline:BANK_LOSSES=false \
  pipeline_locked:pipeline:START_LOCKED=true,BANK_LOSSES=false \
  pipeline_progress:pipeline:REQUESTS=2,PROVE_PROGRESS=true \
  pipeline_wait:pipeline:LINES=2,START_RESIDENT=true

# Each of these must fail with the message after its last colon, in which
# an underscore stands for a space and a plus sign separates messages that
# may come first. The checker's threads decide which error is found first.
MODEL_COUNTEREXAMPLES := \
  DR-1:pipeline:PENDING_REGISTERS=false:dirty_victim_dropped+second_fill_for_one_line+allocated_while_it_is_in_a_way \
  DR-3:pipeline:WAKE_COMPARE=false:parked_on_a_retired_entry \
  SR-3:pipeline:OLDER_DECISION_STANDS=false,AGE_ORDERED_DECISIONS=false:keeps_yielding \
  MC-1:protocol:LINES=2,MAINT_COMMANDS=2,MARK_FOLLOWS_TAG=false:deadlock \
  MC-2:protocol:LINES=4,MEMORY_ERRORS=false,ALLOCATE_IN_AGE_ORDER=false:waiting_to_allocate_was_bypassed \
  MC-3:protocol:MAINT_COMMANDS=1,MEMORY_ERRORS=false,SET_WALK_HOLDS_SET=false:set_walk_waiting \
  MC-4:protocol:LINES=2,MAINT_COMMANDS=2,HITS_PARK_ON_WRITEBACK=false:one_writeback_entry_per_line+memory_is_current \
  MC-5:pipeline:FORWARD_INTO_TA=false:allocated_while_it_is_in_a_way+dirty_victim_dropped \
  MC-6:pipeline:SQUASH_ON_REPLAY=false:overtakes_an_older_request \
  MC-7:pipeline:AGE_ORDERED_DECISIONS=false:keeps_yielding \
  MC-8:pipeline:START_LOCKED=true,ALLOCATIONS_SEEN_IN_HB=false:second_fill_for_one_line+second_writeback_for_one_line+one_writeback_entry_per_line \
  MC-9:pipeline:LINES=2,START_RESIDENT=true,REPLAY_MARKER=false:replayed_by_a_younger_decision

# Split $$run into name, source and constants, write the model with its
# constants changed, and build the checker.
model_build = \
  name=$${run%%:*}; rest=$${run\#*:}; source=$${rest%%:*}; rest=$${rest\#*:}; \
  constants=$${rest%%:*}; \
  script=""; \
  for setting in $$(echo $$constants | tr , ' '); do \
    script="$$script s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting\#*=};/;"; \
  done; \
  mkdir -p $(MODEL_BUILD)/$$name; \
  sed -e "$$script" $(MODEL_DIR)/$$source.m > $(MODEL_BUILD)/$$name/$$name.m; \
  echo "model: building $$name"; \
  $(RUMUR) $$flags --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name/$$name.c \
    $(MODEL_BUILD)/$$name/$$name.m > $(MODEL_BUILD)/$$name/rumur.log 2>&1 && \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name/$$name \
    $(MODEL_BUILD)/$$name/$$name.c -lpthread

.PHONY: model model-counterexamples

model:
	@status=0; \
	flags="$(MODEL_PASS_FLAGS)"; \
	for run in $(MODEL_RUNS); do \
	  $(model_build) || { echo "model: $$name FAILED to build"; status=1; continue; }; \
	  echo "model: running $$name"; \
	  start=$$(date +%s); \
	  code=0; \
	  ( cd $(MODEL_BUILD)/$$name && timeout $(MODEL_TIME_LIMIT) ./$$name > $$name.log 2>&1 ) || code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//' || true); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$name FAILED, still running after $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name/$$name.log; then \
	    echo "model: $$name FAILED after $$seconds s, see $(MODEL_BUILD)/$$name/$$name.log"; \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$$name/$$name.log | tail -n 1 || true; \
	    grep 'violated' $(MODEL_BUILD)/$$name/$$name.log || true; \
	    status=1; \
	  else \
	    echo "model: $$name passed, $$states ($$seconds s wall)"; \
	  fi; \
	done; \
	exit $$status

model-counterexamples:
	@status=0; \
	flags=""; \
	for run in $(MODEL_COUNTEREXAMPLES); do \
	  $(model_build) || { echo "model: $$name FAILED to build"; status=1; continue; }; \
	  expect=$$(echo $${run##*:} | tr _+ ' |'); \
	  ( cd $(MODEL_BUILD)/$$name && timeout $(MODEL_TIME_LIMIT) ./$$name > $$name.log 2>&1 ) || true; \
	  found=$$(grep -oE "$$expect" $(MODEL_BUILD)/$$name/$$name.log | head -n 1 || true); \
	  if [ -n "$$found" ]; then \
	    echo "model: $$name reproduced ($$found)"; \
	  else \
	    echo "model: $$name NOT reproduced"; status=1; \
	  fi; \
	done; \
	exit $$status
