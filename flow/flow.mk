# ==============================================================================
# flow.mk                  Synthesis and layout through placement
# ==============================================================================

include tools/tools.mk

PYTHON     ?= python3
FLOW_DIR   ?= build/flow
LAYOUT_DIR ?= build/layout
NETLIST    := $(FLOW_DIR)/synth/xbar_slice.v
RTL_FILES  ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

FLOOR_SCRIPTS := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place check-place slvt early equivalence FORCE

synth:       $(NETLIST)
floorplan:   $(LAYOUT_DIR)/2_floorplan.def
place:       $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.png

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or a tool version
# changes, so a stage reruns on a real edit and not on a touch.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: design.json lists no RTL files"; exit 1; }
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl)

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.stamp FORCE
	$(call stamp,$(FLOW_DIR)/synth.stamp constraints/func.sdc $(FLOOR_SCRIPTS))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.stamp constraints/func.sdc $(PLACE_SCRIPTS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(dir $@)
	rm -rf $(FLOW_DIR)/synth/stages
	$(SYNTHESIZE) $@ $(FLOW_DIR)/synth/stages constraints/func.sdc $(RTL_FILES) \
	    > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(FLOW_DIR)/synth/synth.log

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/2_floorplan.def: $(FLOW_DIR)/floorplan.stamp $(NETLIST)
	@mkdir -p $(LAYOUT_DIR)
	NETLIST=$(NETLIST) SDC=constraints/func.sdc OUT_PREFIX=$(LAYOUT_DIR)/2_floorplan \
	    $(LAYOUT) flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }
	@grep -h "^Floorplan:\|^Scan: [0-9]" $(LAYOUT_DIR)/2_floorplan.log

# ------------------------------------------------------------------------------
# Placement, scan chains and placed timing
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/3_place.def: $(FLOW_DIR)/place.stamp $(LAYOUT_DIR)/2_floorplan.def
	FLOORPLAN=$(LAYOUT_DIR)/2_floorplan.odb SDC=constraints/func.sdc OUT_PREFIX=$(LAYOUT_DIR)/3_place \
	    $(LAYOUT) flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/3_place.log; exit 1; }
	@grep -h "^Scan: [0-9]\|^Placed:" $(LAYOUT_DIR)/3_place.log

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(LAYOUT_DIR)/3_place_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/3_place_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-place: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/check_placement.py $<

slvt: $(NETLIST) $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/slvt_share.py $(NETLIST)
	$(PYTHON) scripts/slvt_share.py $(LAYOUT_DIR)/3_place.v

early: $(LAYOUT_DIR)/3_place.def
	signoff run signoff/xbar_slice.toml --early $< --out build/signoff/early -j $(TOOL_THREADS)

# The placed netlist with its scan chains by default, the last netlist of the
# flow; EQ_NETLIST=$(NETLIST) takes the synthesized one.
EQ_NETLIST ?= $(LAYOUT_DIR)/3_place.v

equivalence: $(EQ_NETLIST)
	$(EQUIVALENCE) $(EQ_NETLIST) $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence $(RTL_FILES)

FORCE:
