# ==============================================================================
# settings.tcl             Layout settings of the slice, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

set design        xbar_slice
set platform      $::env(FLOW_HOME)/platforms/asap7
set site          asap7sc7p5t
set vt_suffixes   {R L SL}
set corner        SS
set thread_count  8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is release 1.1's, which the design review's V5 fixes: one more
# site column would break the die area goal. The placement check still holds
# the starting utilization to its target.
set core_width    326.322
set core_height   164.160

# Target utilization counts standard cells, with every flop at its scan twin,
# and the twelve SRAMs, over the core.
set utilization   0.46
set aspect_ratio  2.0
set min_core_width 320.0
set core_margin   2.16
set channel_width 12.0
set macro_halo    2.0
set cmd_queue_gap 8.0
set mouth_depth   4.32
set pin_band_width 3.0
set macro_pin_grid 0.048

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_north_south M5
set pin_layer_west_east   M4
set control_pin_span      24.0
set pass_pin_span         40.0
set pin_corner_keepout    4.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.018
set strap_m5_width    0.12
set strap_m5_pitch    5.4
set strap_m6_width    0.288
set strap_m6_pitch    5.4
set strap_m7_width    0.544
set strap_m7_pitch    21.6
set sram_strap_width  0.12
set sram_strap_pitch  2.16
set m6_m7_cut_pitch   0.08

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set max_chain_length 800
set unscanned_patterns {u_reset_ctrl.u_sync_* u_clock_gen.* *.gate_enable$* *.hold_outputs$* spare_*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60

# Each crossing lane's registers and gate are pulled this share of the way
# to the lane's centroid before legalization, so that every lane is one
# cluster under a single leaf buffer and gate.
set divider_gate_patterns {*.u_tsv_gate.u_cell *.u_mgt_gate.u_cell}

# The root switch's enable synchronizer is clocked ahead of the root and
# talks only to the switch's own gate, so no tree figure counts it.
set root_switch_pattern {u_clock_gen.u_root_mux.*}
set lane_pull     0.7
