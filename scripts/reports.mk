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
.PHONY: root-gate-window
.PHONY: hold-census hold-census-case hold-slack hold-losses hold-losses-case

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

# The window of the root switch's ck_core gate at the pins for the interface
# document, section 7.2, at SS, TT and FF, with REPORT_SPEF_DIR as above.
root-gate-window:
	@mkdir -p $(REPORT_DIR)
	for corner in SS TT FF; do \
	    DEF=$(REPORT_DEF) SDC=scripts/root_gate_window.sdc CORNER=$$corner OUT=$(REPORT_DIR)/root_gate_$$corner.txt \
	    $(if $(REPORT_SPEF_DIR),SPEF=$(REPORT_SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) -exit -no_splash scripts/root_gate_window.tcl > $(REPORT_DIR)/root_gate_$$corner.log 2>&1 \
	    && grep -q "root_gate_window: done" $(REPORT_DIR)/root_gate_$$corner.log \
	    || { echo "root gate window at $$corner failed, see $(REPORT_DIR)/root_gate_$$corner.log"; exit 1; }; \
	done
	@for corner in SS TT FF; do cat $(REPORT_DIR)/root_gate_$$corner.txt; done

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
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) --stages $(HOLD_STAGE_NETLISTS) \
	    --list $(REPORT_DIR)/hold_buffers.txt > $(REPORT_DIR)/hold_census.txt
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

# Hold slack of every endpoint before and after each repair, in the repair's
# own kind of session (SS and FF together, on the stage's parasitics, with the
# lane cells or clock rule that the repair puts in first), and on the routed
# layout with the SPEF of each corner, one corner a session. The two-corner
# pessimism at FF comes from a pair of sessions on the same wires: the
# placement, or global routes made ahead of the constraints. Each stage is
# MODE:STAGE:PARASITICS:INPUT_STAGE:LANE_EDITS:CLOCK_RULE, with - for none.
LOSS_LAYOUT_DIR ?= $(LAYOUT_DIR)
LOSS_SPEF_DIR   ?= build/signoff/full/parasitics
LOSS_ROUTED     ?= 6_final
LOSS_DIR        ?= $(REPORT_DIR)/hold_slack
LOSS_STAGES     ?= shift:4_2_repair:placement:4_1_cts:4_1_lanes:- func:4_cts:placement:4_2_repair:-:- \
                   func:5_0_groute:global:4_cts:-:clock_spacing shift:5_1_shift:global:5_0_groute:-:- \
                   func:5_1_groute:global:5_1_shift:5_1_lanes:-

# One session: NAME DATABASE MODE CORNERS PARASITICS SETTINGS
define hold_slack_session
	env DB=$(2) SDC=constraints/$(3).sdc CORNERS="$(4)" PARASITICS=$(5) $(6) OUT=$(LOSS_DIR)/$(1).txt \
	    $(LAYOUT) scripts/hold_slack.tcl > $(LOSS_DIR)/$(1).log 2>&1 \
	    && grep "^hold_slack: done" $(LOSS_DIR)/$(1).log \
	    || { tail -20 $(LOSS_DIR)/$(1).log; echo "hold slack session $(1) failed"; exit 1; }
endef

hold-slack:
	@mkdir -p $(LOSS_DIR)
	@for entry in $(LOSS_STAGES); do \
	    set -- $$(echo $$entry | tr : ' '); mode=$$1; stage=$$2; parasitics=$$3; input=$$4; \
	    edits=$$([ $$5 = - ] || echo EDITS=$(LOSS_LAYOUT_DIR)/$$5.tcl); ndr=$$([ $$6 = - ] || echo NDR=$$6); \
	    pair=$$([ $$parasitics = global ] && echo untimed || echo $$parasitics); \
	    $(call hold_slack_session,$${stage}_$${mode}_$${parasitics}_SSFF,$(LOSS_LAYOUT_DIR)/$$stage.odb,$$mode,SS FF,$$parasitics,); \
	    $(call hold_slack_session,$${input}_$${mode}_$${parasitics}_SSFF,$(LOSS_LAYOUT_DIR)/$$input.odb,$$mode,SS FF,$$parasitics,$$edits $$ndr); \
	    for corners in "SS FF" FF; do \
	        tag=$$(echo $$corners | tr -d ' '); \
	        [ $$pair = untimed -o $$tag = FF ] || continue; \
	        $(call hold_slack_session,$${stage}_$${mode}_$${pair}_$$tag,$(LOSS_LAYOUT_DIR)/$$stage.odb,$$mode,$$corners,$$parasitics,ROUTE=untimed); \
	    done; \
	done
	@for mode in func shift; do for corner in FF SS; do \
	    $(call hold_slack_session,$(LOSS_ROUTED)_$${mode}_spef_$$corner,$(LOSS_LAYOUT_DIR)/$(LOSS_ROUTED).odb,$$mode,$$corner,spef,SPEF=$(LOSS_SPEF_DIR)/$$corner.spef); \
	done; done

# Losses, pessimism, stage slack and the buffers that a lower margin saves,
# from the sessions of hold-slack and the buffer list of hold-census. The
# present margins are the flow's settings.
closure_setting = $(shell sed -n 's/^set $(1)  *\([0-9.]*\).*/\1/p' flow/settings_closure.tcl)
loss_margin = $(if $(filter func,$(1)),$(call closure_setting,$(if $(filter placement,$(2)),hold_margin,routed_hold_margin)),$(if $(filter placement,$(2)),$(call closure_setting,shift_hold_margin),$(call closure_setting,shift_routed_hold_margin)))
loss_pair = $(if $(filter global,$(1)),untimed,$(1))

# --stage arguments of one entry of LOSS_STAGES: MODE STAGE PARASITICS INPUT ..
loss_stage = --stage $(word 1,$(1)) $(word 2,$(1)) $(call loss_margin,$(word 1,$(1)),$(word 3,$(1))) \
    $(LOSS_DIR)/$(word 2,$(1))_$(word 1,$(1))_$(word 3,$(1))_SSFF.txt \
    $(LOSS_DIR)/$(word 4,$(1))_$(word 1,$(1))_$(word 3,$(1))_SSFF.txt \
    $(LOSS_DIR)/$(word 2,$(1))_$(word 1,$(1))_$(call loss_pair,$(word 3,$(1)))_SSFF.txt \
    $(LOSS_DIR)/$(word 2,$(1))_$(word 1,$(1))_$(call loss_pair,$(word 3,$(1)))_FF.txt

hold-losses:
	@test -n "$(call closure_setting,hold_margin)" -a -n "$(call closure_setting,routed_hold_margin)" \
	    -a -n "$(call closure_setting,shift_hold_margin)" \
	    -a -n "$(call closure_setting,shift_routed_hold_margin)" \
	    || { echo "hold-losses: no hold margins found in flow/settings_closure.tcl"; exit 1; }
	$(PYTHON) scripts/hold_losses.py --buffers $(REPORT_DIR)/hold_buffers.txt \
	    $(foreach entry,$(LOSS_STAGES),$(call loss_stage,$(subst :, ,$(entry)))) \
	    $(foreach mode,func shift,--routed $(mode) $(LOSS_DIR)/$(LOSS_ROUTED)_$(mode)_spef_FF.txt \
	        $(LOSS_DIR)/$(LOSS_ROUTED)_$(mode)_spef_SS.txt) > $(REPORT_DIR)/hold_losses.txt
	@cat $(REPORT_DIR)/hold_losses.txt

# The join must fail with exit code 2 on an empty slack table.
hold-losses-case:
	@mkdir -p $(CASE_DIR)
	: > $(CASE_DIR)/hold_slack_empty.txt
	$(PYTHON) scripts/hold_losses.py --buffers $(REPORT_DIR)/hold_buffers.txt \
	    $(subst $(LOSS_DIR)/$(LOSS_ROUTED)_func_spef_SS.txt,$(CASE_DIR)/hold_slack_empty.txt,$(foreach entry,$(LOSS_STAGES),$(call loss_stage,$(subst :, ,$(entry)))) \
	    $(foreach mode,func shift,--routed $(mode) $(LOSS_DIR)/$(LOSS_ROUTED)_$(mode)_spef_FF.txt \
	        $(LOSS_DIR)/$(LOSS_ROUTED)_$(mode)_spef_SS.txt)) > $(CASE_DIR)/hold_losses_empty.log 2>&1; test $$? -eq 2
	@grep "FAIL" $(CASE_DIR)/hold_losses_empty.log
	@echo "hold-losses-case: the join failed on an empty slack table"
