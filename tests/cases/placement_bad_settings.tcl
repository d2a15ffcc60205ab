# ==============================================================================
# placement_bad_settings.tcl   Settings the placed slice must fail
# ==============================================================================

# Channel, chain length and top layer disagree with the layout.
set platform              $::env(FLOW_HOME)/platforms/asap7
set utilization           0.46
set aspect_ratio          2.0
set min_core_width        320.0
set channel_width         14.0
set macro_halo            2.0
set pin_layer_north_south M5
set pin_layer_west_east   M4
set signal_layers         M2-M8
set clock_layers          M4-M8
set top_layer             M8
set max_chain_length      500
set unscanned_patterns    {u_reset_ctrl.u_sync_* u_clock_gen.*}
