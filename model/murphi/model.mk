# Murphi protocol models, checked with rumur (make model, make model-faults)

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_NAMES := fmw_messages fmw_pipeline

# each fault switch, with the error the checker must then report
MODEL_FAULTS := \
  fmw_messages:FAULT_COUNT_AT_FIRST_BEAT:fence_completed_with_a_put_of_its_window_in_the_pool \
  fmw_messages:FAULT_NO_QUIET_PERIOD:acknowledgment_at_a_count_of_zero \
  fmw_messages:FAULT_WALK_BEFORE_DRAIN:fence_completed_with_a_store_of_its_window_not_yet_evicted \
  fmw_messages:FAULT_EARLY_TIMEOUT:acknowledgment_at_a_count_of_zero \
  fmw_messages:FAULT_NO_FENCE_TIMEOUT:deadlock \
  fmw_pipeline:FAULT_NO_WRITE_SUPPRESSION:undefined_data_reached_a_put \
  fmw_pipeline:FAULT_NO_VICTIM_MERGE:put_carries_the_wrong_byte_mask \
  fmw_pipeline:FAULT_NO_I5_FORWARD:undefined_tag_reached_the_compare

.PHONY: model model-faults

# Every rule is enabled in some form at all times, so stuck detection finds a real deadlock.
# Stuttering detection would flag a clock edge that repeats an idle pipeline.
$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) -o $@ $@.c

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 1 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "FAIL $$name (exit $$status, see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

# Each fault must be caught with its own error, so a model that stops checking is noticed.
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; switch=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MODEL_BUILD)/faults/$$switch; \
	  sed "s/^  $$switch : false;/  $$switch : true;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  $$switch : true;" $$base.m || { echo "FAIL $$switch: switch not found"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -o $$base $$base.c || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $$base.log; then \
	    echo "caught $$switch: $$expect"; \
	  else \
	    echo "FAIL $$switch not caught (exit $$status, see $$base.log)"; exit 1; \
	  fi; \
	done
