# ==============================================================================
# groute.tcl               Global routing and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set out_prefix $::env(OUT_PREFIX)
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router weighs nets by slack, so it gets the constraints first. They are
# read again on the routes, which move the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Clock nets keep the minimum width and take twice the spacing on every
# layer, since the kit's width tables allow no doubled width. The lane
# offsets then move little from the tree stage to the routed layout.
create_ndr -name clock_spacing -spacing *2 -width *1
assign_ndr -ndr clock_spacing -all_clocks

set_global_routing_layer_adjustment $signal_layers $groute_adjustment
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out_prefix.congestion.rpt
read_tree_constraints $::env(SDC) global

puts [format "Groute before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -case_ports
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$setup_repair_options_routed
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $out_prefix.congestion.rpt
check_placement
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "Groute %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_guides $out_prefix.guide
write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
