MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := messages bank_pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

# a model that needs longer than this has to be cut down
MODEL_TIME_LIMIT := 300

# Each case is a model changed so that one of its checks must fail, with the model it
# changes and a line that the checker's log must hold.
MODEL_CASES := $(wildcard tests/cases/model_*.patch)

.PHONY: model model-build model-cases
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
	  grep "cover" $(MODEL_BUILD)/$$name.log || true; \
	done
	@$(MAKE) --no-print-directory model-cases

model-cases:
	@failed=0; \
	for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(MODEL_BUILD)/$$name; \
	  model=$$(sed -n 's/^model: //p' $$case | head -n 1); \
	  expect=$$(sed -n 's/^expect: //p' $$case | head -n 1); \
	  rm -rf $$copy; \
	  mkdir -p $$copy/model; \
	  cp -r $(MODEL_SOURCE) $$copy/model/; \
	  if ! patch -s -d $$copy -p1 < $$case; then \
	    echo "$$name: the case does not apply to the model"; \
	    failed=1; \
	    continue; \
	  fi; \
	  source=$$copy/$(MODEL_SOURCE)/$$model; \
	  if ! rumur --threads 2 --pack-state off --output $$source.c $$source.m > $$copy/build.log 2>&1 \
	     || ! gcc -O2 -mcx16 -o $$source.checker $$source.c -lpthread >> $$copy/build.log 2>&1; then \
	    echo "$$name: the model does not build (log in $$copy/build.log)"; \
	    failed=1; \
	    continue; \
	  fi; \
	  timeout $(MODEL_TIME_LIMIT) $$source.checker > $$copy/$$model.log 2>&1; \
	  if ! grep -q "No error found" $$copy/$$model.log && grep -qF -- "$$expect" $$copy/$$model.log; then \
	    printf "%-28s fails  %s\n" $$name "$$expect"; \
	  else \
	    failed=1; \
	    printf "%-28s MISSED %s\n" $$name "$$(tail -n 1 $$copy/$$model.log)"; \
	  fi; \
	done; \
	[ -n "$(MODEL_CASES)" ] || { echo "model-cases: no case in tests/cases"; failed=1; }; \
	exit $$failed

# translate and compile only
model-build: $(MODEL_CHECKERS)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
