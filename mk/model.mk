# PROTOCOL MODELS
# Rumur turns each Murphi model into a C checker. MODEL_FAULT copies a model
# with one of its rules broken on purpose (the numbers are in the protocol
# models note); 0 checks the rules as specified. Not part of CI.
MODEL_DIR     ?= $(BUILD)/model
MODELS        := tcp_socket socket_pipeline
MODEL_FAULT   ?= 0
MODEL_THREADS ?= $(shell nproc)
MODEL_LIMIT_S ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Deadlock is checked by the liveness properties, because a finished
# connection is a state with nothing left to do.
MODEL_RUMUR_FLAGS := --quiet --deadlock-detection off --pack-state off --threads $(MODEL_THREADS)
MODEL_CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: models/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model-$*: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@sed 's/^  FAULT: 0;/  FAULT: $(MODEL_FAULT);/' $< > $(MODEL_DIR)/$*.m
	@grep -q '^  FAULT: $(MODEL_FAULT);' $(MODEL_DIR)/$*.m || { echo "model-$*: no FAULT constant to set"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	  timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' $(MODEL_DIR)/$*.log); \
	  if [ $$status -eq 124 ]; then \
	    echo "model-$*: FAIL, still running after $(MODEL_LIMIT_S) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log || [ -z "$$states" ]; then \
	    grep -m 3 -E 'failed|violated|Assertion|read of undefined|overflow|error in' $(MODEL_DIR)/$*.log; \
	    echo "model-$*: FAIL (exit $$status, $${states:-no state count}, $$seconds s), trace in $(MODEL_DIR)/$*.log"; \
	    exit 1; \
	  else \
	    echo "model-$*: PASS, $$states, $$seconds s, FAULT=$(MODEL_FAULT)"; \
	  fi
