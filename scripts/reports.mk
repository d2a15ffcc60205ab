# ==============================================================================
# reports.mk               Clock, crossing and scan shift reports
# ==============================================================================

PYTHON       ?= python3
OPENROAD     ?= openroad
LAYOUT_DIR   ?= build/layout
REPORT_DIR   ?= build/reports
CASE_DIR     ?= build/cases

# Layout for the clock reports. A routed one without a SPEF is extracted, and
# a placed one is estimated. The targets build no database, so that a report
# never starts a layout stage.
REPORT_DEF   ?= $(LAYOUT_DIR)/4_cts.def
REPORT_SPEF  ?=
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v

REPORT_ARGS = --def $(REPORT_DEF) --out $(REPORT_DIR) $(if $(REPORT_SPEF),--spef $(REPORT_SPEF))

.PHONY: clock-report crossing-report scan-shift report-cases pin-order forwarded-clocks dg-multicycle
.PHONY: hold-census hold-census-case

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

clock-report:
	$(PYTHON) scripts/clock_report $(REPORT_ARGS)

crossing-report:
	$(PYTHON) scripts/crossing_report $(REPORT_ARGS)

scan-shift:
	tests/scan_shift $(SCAN_NETLIST)

# Forwarded clock arrivals for the integration notes, section 4.2, at SS and
# FF. REPORT_SPEF_DIR names a folder of SS.spef and FF.spef, such as sign-off's
# parasitics; without it a routed layout is extracted.
REPORT_SPEF_DIR ?=
forwarded-clocks:
	@mkdir -p $(REPORT_DIR)
	for corner in SS FF; do \
	    DEF=$(REPORT_DEF) SDC=constraints/func.sdc CORNER=$$corner OUT=$(REPORT_DIR)/forwarded_$$corner.txt \
	    $(if $(REPORT_SPEF_DIR),SPEF=$(REPORT_SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) -exit -no_splash scripts/forwarded_clocks.tcl > $(REPORT_DIR)/forwarded_$$corner.log 2>&1 \
	    && grep -q "forwarded_clocks: done" $(REPORT_DIR)/forwarded_$$corner.log \
	    || { echo "forwarded clocks at $$corner failed, see $(REPORT_DIR)/forwarded_$$corner.log"; exit 1; }; \
	done
	@for corner in SS FF; do sed "s/^/$$corner\t/" $(REPORT_DIR)/forwarded_$$corner.txt; done

# The dg port lines of the integration notes, section 4.2, on the func model
# at SS from make views, with one die register on each side of group 0.
dg-multicycle:
	$(PYTHON) scripts/dg_multicycle.py --views $(or $(VIEWS_DIR),build/views) --out $(REPORT_DIR)/dg_multicycle

# ------------------------------------------------------------------------------
# Pin order of the integration notes
# ------------------------------------------------------------------------------

# The DEF does not record its commit, so name it and the run when the layout
# was built from another checkout:
# make pin-order PIN_ORDER_DEF=... LAYOUT_COMMIT=... LAYOUT_RUN=...
PIN_ORDER_DEF ?= $(LAYOUT_DIR)/6_final.def
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
LAYOUT_RUN    ?=

pin-order:
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) --rst doc/pin_order.rst \
	    --commit $(LAYOUT_COMMIT) $(if $(LAYOUT_RUN),--run $(LAYOUT_RUN))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each report must fail on its case from tests/cases, with exit code 1 (a
# miss) rather than 2 (an input it cannot read).
report-cases:
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/scan_enable_open.sed $(SCAN_NETLIST) > $(CASE_DIR)/scan_enable_open.v
	SCAN_WORK=$(CASE_DIR)/scan_shift tests/scan_shift $(CASE_DIR)/scan_enable_open.v \
	    > $(CASE_DIR)/scan_shift.log 2>&1; test $$? -eq 1 && grep -q "^SCAN SHIFT FAIL: 1 of" $(CASE_DIR)/scan_shift.log
	@grep -v "as traced" $(CASE_DIR)/scan_shift.log
	DEF=$(REPORT_DEF) SDC=constraints/func.sdc CORNER=SS OUT=$(CASE_DIR)/clock_slow_branch.def \
	    $(OPENROAD) -exit -no_splash tests/cases/clock_slow_branch.tcl > $(CASE_DIR)/clock_slow_branch.log 2>&1
	$(PYTHON) scripts/clock_report --def $(CASE_DIR)/clock_slow_branch.def --out $(CASE_DIR) \
	    > $(CASE_DIR)/clock_report.log 2>&1; test $$? -eq 1
	@grep "FAIL" $(CASE_DIR)/clock_report.log
	$(PYTHON) scripts/crossing_report --def $(CASE_DIR)/clock_slow_branch.def --out $(CASE_DIR) \
	    > $(CASE_DIR)/crossing_report.log 2>&1; test $$? -eq 1
	@grep "FAIL" $(CASE_DIR)/crossing_report.log
	@echo "report-cases: every report failed on its bad input"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Census of the routed netlist's hold buffers by endpoint class and by the
# repair that inserted each one, found from the stage netlists in flow order.
HOLD_NETLIST ?= $(LAYOUT_DIR)/6_final.v
HOLD_STAGES  ?= 4_2_repair 4_cts 5_0_groute 5_1_shift 5_1_groute
HOLD_STAGE_NETLISTS = $(foreach stage,$(HOLD_STAGES),$(LAYOUT_DIR)/$(stage).v)

hold-census:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) --stages $(HOLD_STAGE_NETLISTS) > $(REPORT_DIR)/hold_census.txt
	@cat $(REPORT_DIR)/hold_census.txt

# The census must fail with exit code 2 on a netlist cut short at its first
# hold buffer and on a stage netlist that is missing.
hold-census-case:
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/hold_census_truncated.sed $(HOLD_NETLIST) > $(CASE_DIR)/hold_census_truncated.v
	$(PYTHON) scripts/hold_buffers.py $(CASE_DIR)/hold_census_truncated.v --stages $(HOLD_STAGE_NETLISTS) \
	    > $(CASE_DIR)/hold_census_truncated.log 2>&1; test $$? -eq 2
	@grep "FAIL" $(CASE_DIR)/hold_census_truncated.log
	rm -f $(CASE_DIR)/hold_census_missing.v
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) \
	    --stages $(patsubst %/5_1_shift.v,$(CASE_DIR)/hold_census_missing.v,$(HOLD_STAGE_NETLISTS)) \
	    > $(CASE_DIR)/hold_census_missing.log 2>&1; test $$? -eq 2
	@grep "FAIL" $(CASE_DIR)/hold_census_missing.log
	@echo "hold-census-case: the census failed on both bad inputs"
