# Murphi models of the credit and ordering protocol

MODEL_BUILD ?= /tmp/raq-model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

CFLAGS_MODEL = -O2 -mcx16

MODELS = messages arbiter

# Each variant undoes one fix and must give a counterexample
VARIANTS = messages-ready arbiter-guard arbiter-fill arbiter-pending
messages-ready_SOURCE = messages
messages-ready_EDIT = s/^  READY_RULE_FIXED : true;/  READY_RULE_FIXED : false;/
arbiter-guard_SOURCE = arbiter
arbiter-guard_EDIT = s/^  STARVATION_GUARD : true;/  STARVATION_GUARD : false;/
arbiter-fill_SOURCE = arbiter
arbiter-fill_EDIT = s/^  FILL_AFTER_RETURNS : true;/  FILL_AFTER_RETURNS : false;/
arbiter-pending_SOURCE = arbiter
arbiter-pending_EDIT = s/^  PENDING_IN_RETURNS : true;/  PENDING_IN_RETURNS : false;/

.PHONY: model model-unfixed clean FORCE

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-unfixed: $(VARIANTS:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD):
	mkdir -p $@

# Build and run a model, failing on an error, a crash or the time limit
$(MODEL_BUILD)/%.pass: %.m FORCE | $(MODEL_BUILD)
	@echo "model $*: generating and compiling"
	$(RUMUR) --threads $(THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(CFLAGS_MODEL) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking (log in $(MODEL_BUILD)/$*.log)"
	timeout $(TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -40 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1
	@echo "model $*: PASS"
	touch $@

# Build a variant without one fix and require the verifier to report an error
.SECONDEXPANSION:
$(MODEL_BUILD)/%.fail: $$($$*_SOURCE).m FORCE | $(MODEL_BUILD)
	@echo "variant $*: generating and compiling"
	sed '$($*_EDIT)' $< > $(MODEL_BUILD)/$*.m
	! cmp -s $< $(MODEL_BUILD)/$*.m || { echo "variant $*: switch not found"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(CC) $(CFLAGS_MODEL) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "variant $*: checking (log in $(MODEL_BUILD)/$*.log)"
	timeout $(TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "variant $*: FAIL (time limit)"; exit 1; fi
	grep -q "error(s) found" $(MODEL_BUILD)/$*.log || { echo "variant $*: FAIL (no counterexample)"; exit 1; }
	@grep -m1 -iE "failed|violated|error" $(MODEL_BUILD)/$*.log
	@echo "variant $*: counterexample found as expected"
	touch $@

clean:
	rm -rf $(MODEL_BUILD)
