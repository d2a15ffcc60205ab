# ============================================================================
# Makefile : build, test and sign-off targets of the slice
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF := signoff run signoff/xbar_slice.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/reports.mk
include model/model.mk

.PHONY: all bench mutants sims model-check ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# One goal is the die area, which the placement check measures on the routed
# layout, so the bench run builds the layout first.
bench: $(LAYOUT_DIR)/6_final.def
	$(SIGNOFF) --only lock,design,bench,goals,coverage,placement --out build/signoff/bench -j $(TOOL_THREADS)

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j $(TOOL_THREADS)

sims:
	tests/run_sims.sh all

model-check:
	$(PYTHON) model/xbar_model.py --check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The sign-off command prints SIGNOFF PARTIAL for a passing --only run and
# exits non-zero on a failure, so each step stops the target on its own.
ci: bench mutants sims model-check place equivalence early check-place slvt

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

# Layout to GDS, the whole sign-off run and the own reports on the routed
# layout, with a summary in build/full_run/summary.txt. SIGNOFF_ARGS adds
# options such as --record or --release.
SIGNOFF_ARGS ?=

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_JOBS=$(TOOL_THREADS) scripts/full_run

clean:
	rm -rf build/*
