MODEL_DIR ?= build/protocol
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := olt_messages olt_pipeline

# the drained message model has no move by design, so its liveness property checks progress instead
MODEL_FLAGS_olt_messages := --deadlock-detection off

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# timeout exits with 124, so a run past the limit fails like a counterexample
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states," $@
