# ==============================================================================
# views.mk                 Hand-off views of the routed slice
# ==============================================================================

include tools/tools.mk

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout
VIEWS_DIR  ?= build/views
VIEW_RUN   := $(VIEWS_DIR)/run

VIEW_DB    ?= build/layout/6_final.odb
VIEW_DEF   ?= $(VIEW_DB:.odb=.def)
VIEW_GDS   ?= $(VIEW_DB:.odb=.gds)

VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF

VIEW_LEF     := $(VIEWS_DIR)/xbar_slice.lef
VIEW_NETLIST := $(VIEWS_DIR)/xbar_slice.v
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xbar_slice_$(mode)_$(corner).lib))
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xbar_slice_$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/xbar_slice_$(mode).sdc)
VIEW_PINS    := $(foreach edge,north south west east,$(VIEWS_DIR)/xbar_slice_$(edge)_pins.txt)
VIEW_LAYOUT  := $(VIEWS_DIR)/xbar_slice.gds

VIEW_SETUP := flow/settings.tcl flow/view_setup.tcl

.PHONY: views view-lef view-netlist view-liberty view-spef view-sdc view-pins view-gds

views:        view-pins view-lef view-netlist view-spef view-sdc view-liberty view-gds
view-lef:     $(VIEW_LEF)
view-netlist: $(VIEW_NETLIST)
view-liberty: $(VIEW_LIBS)
view-spef:    $(VIEW_SPEFS)
view-sdc:     $(VIEW_SDCS)
view-pins:    $(VIEW_PINS)
view-gds:     $(VIEW_LAYOUT)

# Each layout session keeps to four threads, and the sessions run one at a
# time under make -j.
$(VIEWS_DIR)/%: private TOOL_THREADS := 4
.NOTPARALLEL: views view-liberty view-spef view-sdc pair-timing

# A stage writes its database beside the DEF that its rule names.
$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.def ;

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

ifeq ($(value stamp),)
$(error views.mk needs the stamp of flow/flow.mk, included first)
endif

VIEW_SDC_STAMPS    := $(foreach mode,$(VIEW_MODES),$(VIEW_RUN)/sdc_$(mode).stamp)
VIEW_TIMING_STAMPS := $(foreach mode,$(VIEW_MODES),$(VIEW_RUN)/timing_$(mode).stamp)
VIEW_MODEL_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEW_RUN)/model_$(mode).sdc)

$(VIEW_RUN)/abstract.stamp: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) $(VIEW_SETUP) flow/view_abstract.tcl)

$(VIEW_RUN)/parasitics.stamp: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) $(VIEW_SETUP) flow/view_parasitics.tcl)

$(VIEW_SDC_STAMPS): $(VIEW_RUN)/sdc_%.stamp: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) constraints/$*.sdc $(VIEW_SETUP) flow/view_sdc.tcl)

$(VIEW_TIMING_STAMPS): $(VIEW_RUN)/timing_%.stamp: $(VIEW_DB) $(VIEW_RUN)/model_%.sdc FORCE
	$(call stamp,$(VIEW_DB) $(VIEW_RUN)/model_$*.sdc $(VIEW_SETUP) flow/view_timing.tcl)

$(VIEW_RUN)/pins.stamp: $(VIEW_DEF) FORCE
	$(call stamp,$(VIEW_DEF) scripts/pin_order.py)

FORCE:

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

$(VIEW_LEF) $(VIEW_NETLIST) &: $(VIEW_RUN)/abstract.stamp
	CORNER=SS DATABASE=$(VIEW_DB) LEF=$(VIEW_LEF) NETLIST=$(VIEW_NETLIST) \
	    $(LAYOUT) flow/view_abstract.tcl > $(VIEW_RUN)/abstract.log 2>&1 \
	    || { tail -20 $(VIEW_RUN)/abstract.log; exit 1; }
	@awk '/^  PIN / { pin = 1 } pin && /LAYER/ { count[$$2]++; pin = 0 } \
	    END { for (layer in count) printf "Abstract: %d pins on %s\n", count[layer], layer }' $(VIEW_LEF)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners share one
# extraction and their SPEF files are equal.
$(VIEWS_DIR)/xbar_slice_SS.spef: $(VIEW_RUN)/parasitics.stamp
	CORNER=SS DATABASE=$(VIEW_DB) SPEF=$@ \
	    $(LAYOUT) flow/view_parasitics.tcl > $(VIEW_RUN)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEW_RUN)/parasitics.log; exit 1; }
	@grep -h "^Views:" $(VIEW_RUN)/parasitics.log

$(VIEWS_DIR)/xbar_slice_TT.spef $(VIEWS_DIR)/xbar_slice_FF.spef: $(VIEWS_DIR)/xbar_slice_SS.spef
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The models are written without set_driving_cell, because the timer counts
# a port's driver into every arc of the model, and the top adds its own.
$(VIEW_MODEL_SDCS): $(VIEW_RUN)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@.new
	@! grep -q set_driving_cell $@.new || { echo "views: set_driving_cell left in $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_SDCS): $(VIEWS_DIR)/xbar_slice_%.sdc: $(VIEW_RUN)/sdc_%.stamp $(VIEWS_DIR)/xbar_slice_SS.spef
	CORNER=SS DATABASE=$(VIEW_DB) SPEF=$(VIEWS_DIR)/xbar_slice_SS.spef SDC=constraints/$*.sdc OUTPUT=$@ \
	    $(LAYOUT) flow/view_sdc.tcl > $(VIEW_RUN)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEW_RUN)/sdc_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One session a mode and corner, so that no corner's clock latency leaks into
# another's model.
define timing_model
$(VIEWS_DIR)/xbar_slice_$(1)_$(2).lib: $(VIEW_RUN)/timing_$(1).stamp $(VIEW_RUN)/model_$(1).sdc $(VIEWS_DIR)/xbar_slice_$(2).spef
	CORNER=$(2) MODE=$(1) DATABASE=$$(VIEW_DB) SPEF=$(VIEWS_DIR)/xbar_slice_$(2).spef \
	    SDC=$(VIEW_RUN)/model_$(1).sdc LIBERTY=$$@ \
	    $$(LAYOUT) flow/view_timing.tcl > $(VIEW_RUN)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEW_RUN)/timing_$(1)_$(2).log; exit 1; }
	@grep -h "^Model:" $(VIEW_RUN)/timing_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Pin order and layout
# ------------------------------------------------------------------------------

$(VIEW_PINS) &: $(VIEW_RUN)/pins.stamp
	$(PYTHON) scripts/pin_order.py $(VIEW_DEF) $(VIEWS_DIR)

# The routing stage writes the GDS, and the views keep a copy of it.
$(VIEW_LAYOUT): $(VIEW_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------------
# Two abutted copies
# ------------------------------------------------------------------------------

# The pass-through between two copies placed side by side, timed once flat
# (both netlists with their parasitics and the joined pass_link nets) and once
# with the func models, one session a corner and kind. The report compares
# the two at every bit.
PAIR_DIR    := $(VIEWS_DIR)/pair
PAIR_TSVS   := $(foreach kind,flat model,$(foreach corner,$(VIEW_CORNERS),$(PAIR_DIR)/$(kind)_$(corner).tsv))
PAIR_INPUTS := scripts/pair_top.py scripts/pair_spef.py scripts/pair_compare.py flow/pair_timing.tcl flow/settings.tcl \
               constraints/func.sdc

.PHONY: pair-timing
pair-timing: $(PAIR_DIR)/report.txt

$(PAIR_DIR)/pair.stamp: $(VIEW_NETLIST) $(VIEW_SPEFS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xbar_slice_func_$(corner).lib) FORCE
	$(call stamp,$(VIEW_NETLIST) $(VIEW_SPEFS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xbar_slice_func_$(corner).lib) $(PAIR_INPUTS))

$(PAIR_DIR)/pair_top.v: $(PAIR_DIR)/pair.stamp
	$(PYTHON) scripts/pair_top.py $(VIEW_NETLIST) $@

$(PAIR_DIR)/pair_%.spef: $(PAIR_DIR)/pair.stamp
	$(PYTHON) scripts/pair_spef.py $(VIEWS_DIR)/xbar_slice_$*.spef $@

define pair_session
$(PAIR_DIR)/$(1)_$(2).tsv: $(PAIR_DIR)/pair.stamp $(PAIR_DIR)/pair_top.v $(PAIR_DIR)/pair_$(2).spef
	KIND=$(1) CORNER=$(2) VIEWS=$(VIEWS_DIR) TOP=$(PAIR_DIR)/pair_top.v SPEF=$(PAIR_DIR)/pair_$(2).spef \
	    SDC=constraints/func.sdc OUT=$$@ \
	    $$(LAYOUT) flow/pair_timing.tcl > $(PAIR_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(PAIR_DIR)/$(1)_$(2).log; exit 1; }
	@grep -h "^Pair:" $(PAIR_DIR)/$(1)_$(2).log
endef
$(foreach kind,flat model,$(foreach corner,$(VIEW_CORNERS),$(eval $(call pair_session,$(kind),$(corner)))))

$(PAIR_DIR)/report.txt: $(PAIR_DIR)/pair.stamp $(PAIR_TSVS)
	$(PYTHON) scripts/pair_compare.py --out $@ $(PAIR_DIR)
