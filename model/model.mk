# ============================================================================
# model.mk
# Protocol model checks with rumur
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := $(MODEL_DIR)/../build/model
MODEL_NAMES   := wcb_messages wcb_bank_pipeline
MODEL_THREADS := 4
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Model 1 has no cycle of states, so a state without an enabled rule is a
# deadlock. Model 2 idles by stuttering and flips a bit once it has finished.
MODEL_DEADLOCK_wcb_messages      := stuck
MODEL_DEADLOCK_wcb_bank_pipeline := stuttering

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.check

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(MODEL_DEADLOCK_$*) --threads $(MODEL_THREADS) \
	  --colour off --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error or deadlock and prints a trace.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.check
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ' > $@

model-clean:
	rm -rf $(MODEL_BUILD)
