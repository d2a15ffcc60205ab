# ==============================================================================
# settings_closure.tcl     Layout settings from the clock tree on
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_buffers           {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_max_slew          55.0
set sram_clock_pin        clk
set sram_clock_buffer     BUFx4f_ASAP7_75t_SL
set divider_gate_patterns {*.u_tsv_gate.u_cell *.u_mgt_gate.u_cell}

# Divided clocks aim at 10 ps after ck_core at the crossing pairs, the middle
# of the 0 to 20 ps window.
set crossing_aim          10.0
set gate_pad_cell         BUFx2_ASAP7_75t_SL
set subtree_vts           {SL L R}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair removes no buffers, so that the port buffers stay, the reset
# ones among them.
set setup_margin          10.0
set hold_margin           20.0
set hold_buffer_percent   30

# Shift mode repairs cannot see func setup. On global routes the shift repair
# comes after the func one and keeps only a small margin.
set shift_hold_margin        15.0
set shift_routed_hold_margin 20.0

# An ECO on the routed database pads only the ends that fail. Its repair
# session loads both corners and so reads divided-clock hold pessimistically.
# Any margin on top padded every end below it. In the hold-buffer case, a
# margin of 5 ps took 1,253 buffers and none took 200.
set eco_hold_margin          0.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The upper layers keep less in reserve, since they carry no pin access.
set groute_adjustment        0.25
set groute_layer_adjustments {M4 0.15 M5 0.15 M6 0.10 M7 0.10}

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Each threshold voltage needs fillers of its own implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
