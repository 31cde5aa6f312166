# MODEL CHECKING
MODEL_DIR := $(BUILD)/model
MODELS := buffer_protocol qm_pipeline
MODEL_LIMIT := 300

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 $< --output $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that reports an error, or runs out of time, fails the target.
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  ( time timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name --counterexample-trace diff ) \
	    > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

.PHONY: model
