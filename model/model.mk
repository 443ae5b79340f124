MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := messages bank_pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

# a model that needs longer than this has to be cut down
MODEL_TIME_LIMIT := 300

.PHONY: model model-build
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_CHECKERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    tail -n 40 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed (exit $$status, log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done

# translate and compile only
model-build: $(MODEL_CHECKERS)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
