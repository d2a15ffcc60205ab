# ==============================================================================
# repair.tcl               Timing repair on the built tree, one mode
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set out_prefix $::env(OUT_PREFIX)
set mode       $::env(MODE)
read_db $::env(IN_DB)
source $platform/setRC.tcl

set edits [expr {[info exists ::env(EDITS)] ? $::env(EDITS) : ""}]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# On a routed stage the database keeps only the guides, so the global routes
# are made again before the incremental repair.
set routed [expr {$::env(PARASITICS) eq "global"}]
if {$routed} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_global_routing_layer_adjustment $signal_layers $groute_adjustment
    foreach {layer adjustment} $groute_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
}
read_tree_constraints $::env(SDC) $::env(PARASITICS)
if {$routed} { global_route -start_incremental }

# Cell edits chosen in sessions of their own, such as the lane gates and leaf
# buffers, go in ahead of the repair.
if {$edits ne ""} {
    source $edits
    detailed_placement
    freeze_lanes
    estimate_wires $::env(PARASITICS)
}

puts [format "Repair %s before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Slew, capacitance and setup
# ------------------------------------------------------------------------------

# Setup is repaired in functional mode only. Shift mode runs scan_clk at
# 4 ns, and its own repair is hold on the chains. A setup repair resizes
# cells on paths that meet as well, so it runs only where setup misses its
# margin: on the global routes of attempt 2 it resized 5,057 cells at a WNS
# of +19.8 ps, and the hold repair after it put in 2,751 hold cells.
if {$mode eq "func"} {
    repair_design -case_ports
    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal \
            {*}[expr {$routed ? $setup_repair_options_routed : ""}]
    }
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set hold_margin [expr {$routed ? $shift_routed_hold_margin : $shift_hold_margin}]
} elseif {$routed} {
    set hold_margin $routed_hold_margin
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement
if {$routed} {
    global_route -end_incremental -congestion_report_file $out_prefix.congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "Repair %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

if {$routed} { write_guides $out_prefix.guide }
write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
