# ==============================================================================
# functional_eco.mk        Functional ECO on the released routed database
# ==============================================================================

# The ECO's RTL and testbench patches are applied to a copy under the build
# folder, so rtl/ and tb/ keep building the released database. The copy is
# synthesized, the logic that differs is found against the released routed
# netlist, and the ECO stage of the flow implements it on the routed
# database: ECO_NAME names the folder under eco/ that holds the patches, and
# signoff/xbar_slice_NAME.toml is the ECO's sign-off configuration. Release
# 2.0 has no ECO, so every target asks for ECO_NAME.

# The stage runs in a make of its own on the ECO's folder, which must not see
# these rules again.
ifndef ECO_INNER

PYTHON      ?= python3
LAYOUT_DIR  ?= build/layout
ECO_NAME    ?=
ECO_ROOT    := build/$(ECO_NAME)
ECO_SOURCE  := $(ECO_ROOT)/src
ECO_LAYOUT  := $(ECO_ROOT)/layout
ECO_DESIGN  := $(ECO_SOURCE)/design.json
ECO_NETLIST := $(ECO_ROOT)/synth/xbar_slice.v
ECO_EDIT    := $(ECO_ROOT)/patch/edit.tcl
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL_PATCHES := $(filter eco/$(ECO_NAME)/rtl%,$(ECO_PATCHES))
ECO_CONFIG  := signoff/xbar_slice_$(ECO_NAME).toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)
ECO_RTL      = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

ECO_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                   $(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(ECO_NLDM)/fakeram7_128x64.lib $(ECO_NLDM)/fakeram7_64x256.lib

.PHONY: eco-source eco-synth eco-patch eco-layout eco-bench eco-mutants eco-equivalence eco-equivalence-case eco-bench-case

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error functional ECO: set ECO_NAME to a folder under eco/)
endif
endif

eco-source: $(ECO_DESIGN)
eco-synth:  $(ECO_NETLIST)
eco-patch:  $(ECO_EDIT)
eco-layout: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.png

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO_ROOT)/source.stamp: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/$(ECO_NAME)"; exit 1; }
	$(call stamp,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv))

# Only rtl/ and tb/ are copied. The bench still reads its vectors from tb/,
# since it runs from the project's root.
$(ECO_DESIGN): $(ECO_ROOT)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    copy = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb") and not path.startswith("tb/vectors") else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

# ------------------------------------------------------------------------------
# Synthesis of the copy and the patch
# ------------------------------------------------------------------------------

# Only the RTL patch reaches synthesis, so a bench change leaves the layout.
$(ECO_ROOT)/synth.stamp: FORCE
	$(call stamp,$(ECO_RTL_PATCHES) $(RTL_FILES) constraints/func.sdc tools/synth.tcl)

$(ECO_NETLIST): $(ECO_ROOT)/synth.stamp | $(ECO_DESIGN)
	@mkdir -p $(dir $@)
	rm -rf $(ECO_ROOT)/synth/stages
	$(SYNTHESIZE) $@ $(ECO_ROOT)/synth/stages constraints/func.sdc $(ECO_RTL) \
	    > $(ECO_ROOT)/synth/synth.log 2>&1 || { tail -20 $(ECO_ROOT)/synth/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(ECO_ROOT)/synth/synth.log

# Registers, macros and ports pair by name. scan_en is held low, since the
# routed netlist has scan and the copy does not, and the chains' outputs are
# not compared.
$(ECO_EDIT): $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.def scripts/eco_patch.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_NETLIST) --lib $(ECO_LIBS) \
	    --prefix $(ECO_NAME) --edit $@ --summary $(ECO_ROOT)/patch/summary.txt \
	    --hold scan_en=0 --skip-port 'scan_out*'

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The released database is the start of the ECO stage, in place of the filled
# one, and the stage's first round sources the edit list.
$(ECO_LAYOUT)/6_1_fill.def: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(dir $@)
	for suffix in odb v def; do cp $(LAYOUT_DIR)/6_final.$$suffix $(ECO_LAYOUT)/6_1_fill.$$suffix; done

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_1_fill.def $(ECO_EDIT) FORCE
	$(MAKE) --no-print-directory $@ LAYOUT_DIR=$(ECO_LAYOUT) FLOW_DIR=$(ECO_ROOT)/flow \
	    ECO_TCL=$(ECO_EDIT) ECO_INNER=1 -o $(ECO_LAYOUT)/6_1_fill.def

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.gds ;

$(ECO_LAYOUT)/6_final.png: $(ECO_LAYOUT)/6_final.gds
	$(MAKE) --no-print-directory $@ LAYOUT_DIR=$(ECO_LAYOUT) FLOW_DIR=$(ECO_ROOT)/flow \
	    ECO_TCL=$(ECO_EDIT) ECO_INNER=1 -o $(ECO_LAYOUT)/6_1_fill.def -o $(ECO_LAYOUT)/6_final.def

# ------------------------------------------------------------------------------
# Checks on the copy
# ------------------------------------------------------------------------------

eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/$(ECO_NAME)_bench -j $(TOOL_THREADS)

# The bad input: the ECO's bench on the released RTL must fail its new case,
# in the bench run that ECO_CASE_TEST names. The copy runs the bench's own
# script from its root.
ECO_CASE      := $(ECO_ROOT)/bench_case
ECO_CASE_TEST ?= reset_mgt

eco-bench-case: $(ECO_DESIGN)
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)
	cp -r rtl $(ECO_CASE)/
	cp -r $(ECO_SOURCE)/tb $(ECO_CASE)/
	@$(ECO_CASE)/tb/run.sh > $(ECO_CASE)/run.log 2>&1; status=$$?; cat $(ECO_CASE)/run.log; \
	    test $$status -ne 0 && grep -q "^test=$(ECO_CASE_TEST) *FAIL" $(ECO_CASE)/run.log \
	    || { echo "eco-bench-case: FAIL, the new case passed on the released RTL"; exit 1; }
	@grep -m3 "ERROR" $(ECO_CASE)/build/tb/logs/test_$(ECO_CASE_TEST).log
	@echo "eco-bench-case: the new case fails on the released RTL"

eco-mutants: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only mutants --out build/signoff/$(ECO_NAME)_mutants -j $(TOOL_THREADS)

eco-equivalence: $(ECO_LAYOUT)/6_final.gds
	$(EQUIVALENCE) $(ECO_LAYOUT)/6_final.v $(ECO_ROOT)/synth/stages $(ECO_ROOT)/equivalence $(ECO_RTL)

# The bad input: release 1.0's routed netlist against the ECO's RTL must be
# found not equivalent (exit 1). No answer (exit 2) does not count.
eco-equivalence-case: $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.def
	@$(EQUIVALENCE) $(LAYOUT_DIR)/6_final.v $(ECO_ROOT)/synth/stages $(ECO_ROOT)/equivalence_case $(ECO_RTL) \
	    > $(ECO_ROOT)/equivalence_case.log 2>&1; status=$$?; tail -2 $(ECO_ROOT)/equivalence_case.log; \
	    test $$status -eq 1 || { echo "eco-equivalence-case: FAIL, exit $$status where 1 was expected"; exit 1; }
	@echo "eco-equivalence-case: the release netlist differs from the ECO's RTL"

endif
