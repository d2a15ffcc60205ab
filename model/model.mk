# ============================================================================
# model.mk : Murphi protocol models, run outside CI
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODELS        := link

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# generated checker
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing verdict fails like an error.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: failed or ran past $(MODEL_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: no verdict"; exit 1; }
	grep 'states,' $(MODEL_BUILD)/$*.log | tail -n 1
