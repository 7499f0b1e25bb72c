# ============================================================================
# model.mk: Murphi protocol models checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16 -pthread

MODELS := cmc_messages cmc_dir_pipeline

# The message model ends every run through its Get budget, so a state with
# no rule left is a deadlock. The pipeline model always has a clock edge,
# so a state whose every rule leaves it unchanged is the deadlock.
cmc_messages_DEADLOCK     := stuck
cmc_dir_pipeline_DEADLOCK := stuttering

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run that finds an error, misses a cover or passes the time limit fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; \
	status=$$?; \
	grep -v -e 'thread [0-9]*:' -e 'further liveness' $@.run | tail -n 30; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  echo "model $* failed (exit $$status), see $@.run"; exit 1; \
	fi
	mv $@.run $@
