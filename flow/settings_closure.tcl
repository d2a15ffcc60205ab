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

# Port buffers whose net has more pins than this take the strong cell.
set port_buffer_wide_fanout 24
set port_buffer_strong_cell BUFx16f_ASAP7_75t_SL

# Trunk: root, spine and tap buffers, and the regions whose sinks each tap
# takes over. Sinks of no region go to the nearest tap.
set clock_trunk           0
set trunk_root_cell       BUFx16f_ASAP7_75t_L
set trunk_spine_cell      BUFx16f_ASAP7_75t_L
set trunk_tap_cell        BUFx12f_ASAP7_75t_L
set trunk_ndr_spacing     {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_ndr_width       {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set clock_regions {
    die0   {u_die0.* u_egress0.* u_ingress0.*}
    die1   {u_die1.* u_egress1.* u_ingress1.*}
    die2   {u_die2.* u_egress2.* u_ingress2.*}
    die3   {u_die3.* u_egress3.* u_ingress3.*}
    host0  {u_host0.* u_steer0.* u_map0.*}
    host1  {u_host1.* u_steer1.* u_map1.*}
    host2  {u_host2.* u_steer2.* u_map2.*}
    host3  {u_host3.* u_steer3.* u_map3.*}
    pass   {u_pass*}
    config {u_config.* u_balance.* u_reset_ctrl.* u_clock_gen.*}
}

# Crossing lanes: the parent buffer drives the lane's leaf buffer and gate.
# A lane side with more registers than lane_direct_sinks gets a tree of its
# own below its driver. Driven directly, the mapping table gates reached
# 81.7 ps of clock pin slew at TT in ICGx8DC with 128 registers and the
# configuration lane's leaf 79.7 ps in BUFx12f with 109, against sign-off's
# 60 ps bar, so the bound lies below them. The die control and command lanes,
# with 28 or 29 registers a side, stay direct.
set lane_parent_cell      BUFx4_ASAP7_75t_L
set lane_leaf_cell        BUFx6f_ASAP7_75t_L
set lane_gate_cell        ICGx4_ASAP7_75t_L
set lane_direct_sinks     100

# Each lane takes the gate and leaf cells that keep its pairs in the 0 to
# 20 ps window at SS and FF and its clock pin slew at TT within the flow's
# LANE_SLEW_PS, judged in a session of each corner.
set lane_gate_choices     {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
                           ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
                           ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set lane_leaf_choices     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                           BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx2_ASAP7_75t_R
                           BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_L
                           BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set lane_trim_vts         {R L SL}
set window_low            0.0
set window_high           20.0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair removes no buffers, so that the port buffers stay, the reset
# ones among them.
set setup_margin          10.0
set hold_buffer_percent   30

# Each hold margin is the worst loss of hold slack from its repair to the
# routed, extracted layout, over the endpoints that the repair left within
# 10 ps above its margin, measured in the repair's own kind of session on run
# r26 and rounded up to the next ps (specification, section 6.6). Both modes
# time the same D and SI pins, so each stage takes the larger of its two
# modes' figures: a shift margin above the func one had the shift repair on
# global routes pad what func had left, with delay cells that cost func
# setup 109 ps (attempt 3).
set hold_margin              13.0
set routed_hold_margin       14.0
set shift_hold_margin        13.0
set shift_routed_hold_margin 14.0

# The kit's delay cells stay barred with the other fractional drives, but
# hold repair may use them: one HB4xp67 gives about 36 ps at FF against
# 15 ps for a BUFx2, at 1.4 times the area.
set hold_delay_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# An ECO on the routed database pads only the ends below its margin. Its
# repair session loads both corners and so reads divided-clock hold
# pessimistically. The margin covers the difference between the stage
# report and sign-off: the stage report read func hold at FF 0.4 ps above
# sign-off on run r26, and 1.0 ps above it at pass_west[150] on the layout
# of run r34, which sign-off missed by 0.008 ps with a margin of 1 ps.
set eco_hold_margin          2.0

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
