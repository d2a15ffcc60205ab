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
# Rail vias
# ------------------------------------------------------------------------------

# Grid V1s get a 10 nm M2 end-cap: the deck counts 5 nm as none (V1.S.3), and
# scan flops have V1s 27 nm off the rails.
set rail_v1_end_cap [ord::microns_to_dbu 0.010]
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} { continue }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1"} { continue }
    $params setXTopEnclosure $rail_v1_end_cap
    $via setViaParams $params
}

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
