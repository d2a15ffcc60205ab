# ============================================================================
# Makefile : build, test and sign-off targets of the slice
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF := signoff run signoff/xbar_slice.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/functional_eco.mk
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
# eco-bench runs the bench, with the ECO's new case, on the patched copy, and
# eco-bench-case shows that case failing on release 1.0's RTL.
ci: bench mutants sims model-check place equivalence early check-place slvt eco-bench eco-bench-case

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

# Release 1.0 and ECO 1 to GDS, the whole sign-off run of each configuration
# side by side and the own reports on the ECO layout, with a summary in
# build/full_run/summary.txt. SIGNOFF_ARGS and ECO_SIGNOFF_ARGS add options
# such as --record to the release and the ECO run. Each run takes five
# threads, so that the two and the reports fit on the fifteen cores.
SIGNOFF_ARGS     ?=
ECO_SIGNOFF_ARGS ?=
SIGNOFF_JOBS     ?= 5

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" ECO_SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	    scripts/full_run

clean:
	rm -rf build/*
