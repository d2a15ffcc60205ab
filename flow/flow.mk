# ==============================================================================
# flow.mk                  Synthesis and layout from RTL to GDS
# ==============================================================================

include tools/tools.mk

PYTHON     ?= python3
FLOW_DIR   ?= build/flow
LAYOUT_DIR ?= build/layout
NETLIST    := $(FLOW_DIR)/synth/xbar_slice.v
RTL_FILES  ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

FLOOR_SCRIPTS  := flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl
PLACE_SCRIPTS  := flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/clock_query.tcl flow/spare_cells.tcl
CLOSE_SCRIPTS  := flow/settings.tcl flow/settings_closure.tcl tools/repair_options.tcl flow/corners.tcl flow/clock_query.tcl flow/report.tcl
CTS_SCRIPTS    := $(CLOSE_SCRIPTS) flow/cts.tcl flow/scan_restitch.tcl flow/lane_choice.tcl scripts/lane_choice.py flow/repair.tcl
GROUTE_SCRIPTS := $(CLOSE_SCRIPTS) flow/groute.tcl flow/lane_choice.tcl scripts/lane_choice.py flow/repair.tcl
ROUTE_SCRIPTS  := $(CLOSE_SCRIPTS) flow/droute.tcl
FINAL_SCRIPTS  := $(CLOSE_SCRIPTS) flow/final.tcl
ECO_SCRIPTS    := $(CLOSE_SCRIPTS) flow/eco.tcl flow/lane_choice.tcl scripts/lane_choice.py flow/sram_clock_spread.tcl
MODES_SDC      := constraints/func.sdc constraints/shift.sdc

# Bounds of the lane choice (scripts/lane_choice.py), in ps:
# - LANE_WINDOW_PS aims at the 0 to 20 ps crossing window: the low bound at
#   SS, the low bound at FF and the high bound. The choice reads mean
#   arrivals, and the crossing report's late arrivals with the SDC's derates
#   read the die control lanes up to 3 ps higher at SS, and two read lanes of
#   run r26 1.1 ps lower at FF (-0.1 ps against a chosen 1.0 ps).
# - LANE_SLEW_PS bounds the clock pin slew of the lane registers at TT, 5 ps
#   inside sign-off's 60 ps bar.
# - LANE_SKEW_PS is the span, centred on the other ck_core registers, that
#   holds the lanes' ck_core registers and, for scan_clk, their divided ones;
#   LANE_CAP_PS bounds the lanes' ck_core registers at SS. The
#   specification's 80 ps of skew and 350 ps of insertion delay hold on late
#   arrivals with a 5% derate; these bounds are on mean arrivals, with margin.
#   In trials a span of 72 ps left scan_clk at 85.1 ps of skew at SS, and
#   spans of 64 and 68 ps left 49 and 46 crossing pairs outside the window.
LANE_WINDOW_PS := 1 2.5 18
LANE_SLEW_PS   := 55
LANE_SKEW_PS   := 68
LANE_CAP_PS    := 328
LANE_BOUNDS    := $(LANE_WINDOW_PS) $(LANE_SLEW_PS) $(LANE_SKEW_PS) $(LANE_CAP_PS)

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_GDS        := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS       := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef

.PHONY: synth floorplan place cts groute route fill eco final gds eco-case check-place slvt early equivalence FORCE

synth:       $(NETLIST)
floorplan:   $(LAYOUT_DIR)/2_floorplan.def
place:       $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.png
cts:         $(LAYOUT_DIR)/4_cts.def
groute:      $(LAYOUT_DIR)/5_1_groute.def
route:       $(LAYOUT_DIR)/5_2_route.def
fill:        $(LAYOUT_DIR)/6_1_fill.def
eco:         $(LAYOUT_DIR)/6_final.def
final:       $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.png
gds:         $(LAYOUT_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs, a tool version
# or a setting given as the second argument changes, so a stage reruns on a
# real edit and not on a touch.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; $(if $(2),echo '$(2)';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: design.json lists no RTL files"; exit 1; }
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl)

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.stamp FORCE
	$(call stamp,$(FLOW_DIR)/synth.stamp constraints/func.sdc $(FLOOR_SCRIPTS))

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.stamp constraints/func.sdc $(PLACE_SCRIPTS))

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp FORCE
	$(call stamp,$(FLOW_DIR)/place.stamp $(MODES_SDC) $(CTS_SCRIPTS),lane bounds $(LANE_BOUNDS))

$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/cts.stamp FORCE
	$(call stamp,$(FLOW_DIR)/cts.stamp $(MODES_SDC) $(GROUTE_SCRIPTS),lane bounds $(LANE_BOUNDS))

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/groute.stamp FORCE
	$(call stamp,$(FLOW_DIR)/groute.stamp $(MODES_SDC) $(ROUTE_SCRIPTS))

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/route.stamp FORCE
	$(call stamp,$(FLOW_DIR)/route.stamp $(FINAL_SCRIPTS))

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/final.stamp FORCE
	$(call stamp,$(FLOW_DIR)/final.stamp $(MODES_SDC) $(ECO_SCRIPTS) $(ECO_TCL),lane bounds $(LANE_BOUNDS))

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
# Stage reports
# ------------------------------------------------------------------------------

# Timing of a stage, each mode and corner in a session of its own:
# STAGE PARASITICS
define stage_reports
	@for mode in func shift; do for corner in SS FF; do \
	    DB=$(LAYOUT_DIR)/$(1).odb SDC=constraints/$$mode.sdc CORNERS=$$corner PARASITICS=$(2) \
	        LABEL="$(1) $$mode $$corner" $(LAYOUT) flow/report.tcl \
	        > $(LAYOUT_DIR)/$(1)_$${mode}_$$corner.rpt 2>&1 \
	        || { tail -20 $(LAYOUT_DIR)/$(1)_$${mode}_$$corner.rpt; exit 1; }; \
	    grep -h "setup WNS" $(LAYOUT_DIR)/$(1)_$${mode}_$$corner.rpt; \
	done; done
endef

# Lane tables of a stage, SS, FF and TT side by side, each corner in a
# session of its own: DATABASE PARASITICS PREFIX
define lane_tables
	@sessions=""; for corner in SS FF TT; do \
	    CORNERS=$$corner PARASITICS=$(2) IN_DB=$(LAYOUT_DIR)/$(1).odb SDC=constraints/func.sdc \
	        TABLE=$(LAYOUT_DIR)/$(3)_lanes_$$corner.txt $(LAYOUT) flow/lane_choice.tcl \
	        > $(LAYOUT_DIR)/$(3)_lanes_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 5 $(LAYOUT_DIR)/$(3)_lanes_*.log; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------

# Trees with both corners loaded, then hold repair in shift mode and setup
# and hold repair in func mode. Func comes last, so that its setup repair sees
# the hold buffers of the chains and SRAM inputs.
$(LAYOUT_DIR)/4_cts.def: $(FLOW_DIR)/cts.stamp $(LAYOUT_DIR)/3_place.def
	CORNERS="SS FF" PLACED=$(LAYOUT_DIR)/3_place.odb SDC=constraints/func.sdc OUT_PREFIX=$(LAYOUT_DIR)/4_1_cts \
	    $(LAYOUT) flow/cts.tcl > $(LAYOUT_DIR)/4_1_cts.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/4_1_cts.log; exit 1; }
	@grep -h "^Clock [SF]*: ck_\\|^Clock: setup\\|^Lanes: [0-9]" $(LAYOUT_DIR)/4_1_cts.log
	$(call lane_tables,4_1_cts,placement,4_1)
	$(PYTHON) scripts/lane_choice.py $(LANE_BOUNDS) $(LAYOUT_DIR)/4_1_lanes.tcl \
	    $(LAYOUT_DIR)/4_1_lanes_SS.txt $(LAYOUT_DIR)/4_1_lanes_FF.txt $(LAYOUT_DIR)/4_1_lanes_TT.txt > $(LAYOUT_DIR)/4_1_lanes.rpt
	@tail -1 $(LAYOUT_DIR)/4_1_lanes.rpt
	CORNERS="SS FF" MODE=shift PARASITICS=placement IN_DB=$(LAYOUT_DIR)/4_1_cts.odb SDC=constraints/shift.sdc \
	    EDITS=$(LAYOUT_DIR)/4_1_lanes.tcl OUT_PREFIX=$(LAYOUT_DIR)/4_2_repair \
	    $(LAYOUT) flow/repair.tcl > $(LAYOUT_DIR)/4_2_repair.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/4_2_repair.log; exit 1; }
	@grep -h "^Repair" $(LAYOUT_DIR)/4_2_repair.log
	CORNERS="SS FF" MODE=func PARASITICS=placement IN_DB=$(LAYOUT_DIR)/4_2_repair.odb SDC=constraints/func.sdc \
	    OUT_PREFIX=$(LAYOUT_DIR)/4_cts \
	    $(LAYOUT) flow/repair.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/4_cts.log; exit 1; }
	@grep -h "^Repair" $(LAYOUT_DIR)/4_cts.log
	$(call stage_reports,4_cts,placement)

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

# Global routes with setup and hold repair in func mode, then hold repair in
# shift mode on new global routes, then func repair again. The shift repair
# cannot see func setup, and its hold buffers on the SRAM inputs lengthened
# func paths, so the last repair sees them.
$(LAYOUT_DIR)/5_1_groute.def: $(FLOW_DIR)/groute.stamp $(LAYOUT_DIR)/4_cts.def
	CORNERS="SS FF" IN_DB=$(LAYOUT_DIR)/4_cts.odb SDC=constraints/func.sdc OUT_PREFIX=$(LAYOUT_DIR)/5_0_groute \
	    $(LAYOUT) flow/groute.tcl > $(LAYOUT_DIR)/5_0_groute.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/5_0_groute.log; exit 1; }
	@grep -h "^Groute\|GRT-9010\|GRT-9011" $(LAYOUT_DIR)/5_0_groute.log
	CORNERS="SS FF" MODE=shift PARASITICS=global IN_DB=$(LAYOUT_DIR)/5_0_groute.odb SDC=constraints/shift.sdc \
	    OUT_PREFIX=$(LAYOUT_DIR)/5_1_shift $(LAYOUT) flow/repair.tcl > $(LAYOUT_DIR)/5_1_shift.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/5_1_shift.log; exit 1; }
	@grep -h "^Repair\|GRT-9010\|GRT-9011\|GRT-9038" $(LAYOUT_DIR)/5_1_shift.log | tail -6
	$(call lane_tables,5_1_shift,global,5_1)
	$(PYTHON) scripts/lane_choice.py $(LANE_BOUNDS) $(LAYOUT_DIR)/5_1_lanes.tcl \
	    $(LAYOUT_DIR)/5_1_lanes_SS.txt $(LAYOUT_DIR)/5_1_lanes_FF.txt $(LAYOUT_DIR)/5_1_lanes_TT.txt > $(LAYOUT_DIR)/5_1_lanes.rpt
	@tail -1 $(LAYOUT_DIR)/5_1_lanes.rpt
	CORNERS="SS FF" MODE=func PARASITICS=global IN_DB=$(LAYOUT_DIR)/5_1_shift.odb SDC=constraints/func.sdc \
	    EDITS=$(LAYOUT_DIR)/5_1_lanes.tcl \
	    OUT_PREFIX=$(LAYOUT_DIR)/5_1_groute $(LAYOUT) flow/repair.tcl > $(LAYOUT_DIR)/5_1_groute.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/5_1_groute.log; exit 1; }
	@grep -h "^Repair\|GRT-9010\|GRT-9011\|GRT-9038" $(LAYOUT_DIR)/5_1_groute.log | tail -6
	$(call stage_reports,5_1_groute,global)

$(LAYOUT_DIR)/5_2_route.def: $(FLOW_DIR)/route.stamp $(LAYOUT_DIR)/5_1_groute.def
	IN_DB=$(LAYOUT_DIR)/5_1_groute.odb SDC=constraints/func.sdc OUT_PREFIX=$(LAYOUT_DIR)/5_2_route \
	    $(LAYOUT) flow/droute.tcl > $(LAYOUT_DIR)/5_2_route.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/5_2_route.log; exit 1; }
	@grep -h "violation" $(LAYOUT_DIR)/5_2_route.log | tail -3
	$(call stage_reports,5_2_route,extracted)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/6_1_fill.def: $(FLOW_DIR)/final.stamp $(LAYOUT_DIR)/5_2_route.def
	IN_DB=$(LAYOUT_DIR)/5_2_route.odb OUT_PREFIX=$(LAYOUT_DIR)/6_1_fill \
	    $(LAYOUT) flow/final.tcl > $(LAYOUT_DIR)/6_1_fill.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/6_1_fill.log; exit 1; }

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# ECO_TCL names an edit list, sourced in a round of its own ahead of the
# figures, so that a later patch is rerouted, filled and repaired as well.
ECO_TCL     ?=
ECO_SUMMARY := $(LAYOUT_DIR)/6_eco.summary
ECO_LOG     := $(LAYOUT_DIR)/6_eco.log

# Figures of a database, each mode and corner in a session of its own:
# LABEL DATABASE
define eco_figures
	for mode in func shift; do for corner in SS FF; do \
	    ECO_STEP=measure LABEL=$(1) MODE=$$mode CORNERS=$$corner IN_DB=$(2).odb SDC=constraints/$$mode.sdc \
	        FIGURES=$(ECO_SUMMARY) $(LAYOUT) flow/eco.tcl >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); exit 1; }; \
	done; done
endef

# One round of edits or repair with both corners loaded, on the database that
# the shell variable input names. A round that changes nothing writes no
# database: ROUND MODE
define eco_round
	rm -f $(LAYOUT_DIR)/6_2_$(1).odb; \
	ECO_STEP=$(if $(filter edit,$(1)),edit,repair) ECO_TCL=$(if $(filter edit,$(1)),$(ECO_TCL)) \
	    CORNERS="SS FF" MODE=$(2) IN_DB=$$input.odb SDC=constraints/$(2).sdc FIGURES=$(ECO_SUMMARY) \
	    OUT_PREFIX=$(LAYOUT_DIR)/6_2_$(1) $(LAYOUT) flow/eco.tcl >> $(ECO_LOG) 2>&1 \
	    || { tail -20 $(ECO_LOG); exit 1; }; \
	if [ -f $(LAYOUT_DIR)/6_2_$(1).odb ]; then input=$(LAYOUT_DIR)/6_2_$(1); fi
endef

# Lanes that miss the window on the extracted layout first take new gate and
# leaf cells in an edit round of their own. The SRAM clock buffers then move
# away from the SRAM row ends in another. On attempt 3 the move ahead of the
# lane choice left 107 pairs outside the window at SS and 1 at FF, against
# 76 and 59, but its lane edit left router faults that three more routing
# calls did not close, so the choice stays first. Shift hold is then
# repaired first and func last, as in the clock tree stage, so that func
# setup repair sees the new hold buffers. With nothing failing and no edit,
# 6_final is 6_1_fill with the SRAM clock buffers moved.
$(LAYOUT_DIR)/6_final.def: $(FLOW_DIR)/eco.stamp $(LAYOUT_DIR)/6_1_fill.def $(ECO_TCL)
	@rm -f $(ECO_LOG)
	@printf '%-7s %-6s %-6s %9s %9s %9s %9s %6s %6s %6s\n' figures mode corner \
	    setup_wns setup_tns hold_wns hold_tns slew cap fanout > $(ECO_SUMMARY)
	$(call lane_tables,6_1_fill,extracted,6_1)
	$(PYTHON) scripts/lane_choice.py --trim $(LANE_BOUNDS) $(LAYOUT_DIR)/6_1_lanes.tcl \
	    $(LAYOUT_DIR)/6_1_lanes_SS.txt $(LAYOUT_DIR)/6_1_lanes_FF.txt $(LAYOUT_DIR)/6_1_lanes_TT.txt > $(LAYOUT_DIR)/6_1_lanes.rpt
	@tail -1 $(LAYOUT_DIR)/6_1_lanes.rpt
	@input=$(LAYOUT_DIR)/6_1_fill; \
	if grep -q '^set_lane_cell' $(LAYOUT_DIR)/6_1_lanes.tcl; then \
	    rm -f $(LAYOUT_DIR)/6_2_lanes.odb; \
	    ECO_STEP=edit ECO_TCL=$(LAYOUT_DIR)/6_1_lanes.tcl CORNERS="SS FF" MODE=func IN_DB=$$input.odb \
	        SDC=constraints/func.sdc FIGURES=$(ECO_SUMMARY) OUT_PREFIX=$(LAYOUT_DIR)/6_2_lanes \
	        $(LAYOUT) flow/eco.tcl >> $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }; \
	    input=$(LAYOUT_DIR)/6_2_lanes; \
	fi; \
	rm -f $(LAYOUT_DIR)/6_2_sram.odb; \
	ECO_STEP=edit ECO_TCL=flow/sram_clock_spread.tcl CORNERS="SS FF" MODE=func IN_DB=$$input.odb \
	    SDC=constraints/func.sdc FIGURES=$(ECO_SUMMARY) OUT_PREFIX=$(LAYOUT_DIR)/6_2_sram \
	    $(LAYOUT) flow/eco.tcl >> $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }; \
	input=$(LAYOUT_DIR)/6_2_sram; \
	$(if $(ECO_TCL),$(call eco_round,edit,func);) \
	$(call eco_figures,before,$$input); \
	for mode in shift func; do \
	    $(call eco_round,$$mode,$$mode); \
	    $(call eco_figures,between,$$input); \
	done; \
	for suffix in odb def v; do cp $$input.$$suffix $(LAYOUT_DIR)/6_final.$$suffix; done
	@$(call eco_figures,after,$(LAYOUT_DIR)/6_final)
	@awk '$$1 == "edit" || $$1 == "repair" { n += $$4 + $$6 + $$8 } END { print "ECO: " n + 0 " changes" }' \
	    $(ECO_SUMMARY) | tee -a $(ECO_SUMMARY) >> $(ECO_LOG)
	@grep -h "^ECO" $(ECO_LOG)
	$(call stage_reports,6_final,extracted)

# The stage on a copy of 6_1_fill, with an edit list that deletes hold buffers.
# The case passes when hold fails before the repair, every figure meets after
# it and the router leaves no violation.
ECO_CASE_DIR ?= build/cases/eco

eco-case: $(LAYOUT_DIR)/6_1_fill.def
	@mkdir -p $(ECO_CASE_DIR)
	cp $(foreach suffix,odb def v,$(LAYOUT_DIR)/6_1_fill.$(suffix)) $(ECO_CASE_DIR)/
	$(MAKE) --no-print-directory $(ECO_CASE_DIR)/6_final.def LAYOUT_DIR=$(ECO_CASE_DIR) \
	    FLOW_DIR=$(ECO_CASE_DIR)/flow ECO_TCL=tests/cases/eco_hold_buffers.tcl -o $(ECO_CASE_DIR)/6_1_fill.def
	@awk '$$1 == "before" && $$6 < 0 { missed = 1 } \
	    $$1 == "after" && ($$4 < 0 || $$6 < 0 || $$8 + $$9 + $$10 > 0) { failed = 1 } \
	    $$1 == "repair" { repaired = 1 } \
	    ($$1 == "edit" || $$1 == "repair") && $$12 > 0 { failed = 1 } \
	    END { exit !(missed && repaired && !failed) }' $(ECO_CASE_DIR)/6_eco.summary \
	    || { cat $(ECO_CASE_DIR)/6_eco.summary; echo "eco-case: FAIL"; exit 1; }
	@cat $(ECO_CASE_DIR)/6_eco.summary
	@echo "eco-case: hold misses repaired and rerouted clean"

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(LAYOUT_DIR)/6_final_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_picture.log; exit 1; }

# The KLayout technology finds its LEF files from the DEF's folder, so the
# run takes a copy with full paths. The SRAMs have no layout in the kit and
# stay empty cells.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(LAYOUT_DIR)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=xbar_slice -rd in_def=$< \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(LAYOUT_DIR)/asap7.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }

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
