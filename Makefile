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

# The bad input of case F1: test=reset_mgt on a copy of the RTL whose cfg_take
# no longer waits for host_hold must fail with an ABORT for a waiting packet.
# A build that fails or a run without a verdict does not count as that
# failure. RTL_SOURCE is the folder that holds rtl/ and design.json.
RTL_SOURCE ?= .
F1_CASE    := $(CASE_DIR)/f1

.PHONY: bench-f1-case

bench-f1-case:
	rm -rf $(F1_CASE)
	mkdir -p $(F1_CASE)
	cp -r $(RTL_SOURCE)/rtl $(RTL_SOURCE)/design.json $(F1_CASE)/
	sed -i -f tests/cases/config_take_unfixed.sed $(F1_CASE)/rtl/host_port.sv
	@! cmp -s $(RTL_SOURCE)/rtl/host_port.sv $(F1_CASE)/rtl/host_port.sv \
	    || { echo "bench-f1-case: FAIL, the edit found no host_hold term in cfg_take"; exit 1; }
	@BENCH_SOURCE=$(F1_CASE) BENCH_OUT=$(F1_CASE)/tb BENCH_TESTS=reset_mgt tb/run.sh > $(F1_CASE)/run.log 2>&1; \
	    cat $(F1_CASE)/run.log; \
	    log=$(F1_CASE)/tb/logs/test_reset_mgt.log; \
	    errors=$$(sed -n 's/^NOTE: reset_mgt ran [0-9]* cycles with \([0-9]*\) errors$$/\1/p' $$log 2>/dev/null); \
	    if [ -z "$$errors" ]; then echo "bench-f1-case: FAIL, reset_mgt did not run to a verdict"; exit 1; fi; \
	    if [ "$$errors" -eq 0 ]; then echo "bench-f1-case: FAIL, reset_mgt passes without the fix"; exit 1; fi; \
	    grep -m3 "ABORT at edge" $$log || { echo "bench-f1-case: FAIL, no ABORT for a waiting packet"; exit 1; }; \
	    echo "bench-f1-case: reset_mgt fails without the fix ($$errors errors)"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The sign-off command prints SIGNOFF PARTIAL for a passing --only run and
# exits non-zero on a failure, so each step stops the target on its own.
# bench-f1-case shows the reset_mgt case failing on a copy without the fix
# of design review case F1.
ci: bench mutants sims model-check place equivalence early check-place slvt bench-f1-case

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

# The layout to GDS, the whole sign-off run, the own reports, the hand-off
# views and pair timing, with a summary in build/full_run/summary.txt.
# SIGNOFF_ARGS adds options such as --record or --release to the sign-off.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/full_run

clean:
	rm -rf build/*
