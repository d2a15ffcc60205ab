# ==============================================================================
# droute.tcl               Detailed routing
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set out_prefix $::env(OUT_PREFIX)
read_db $::env(IN_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_prefix.drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
