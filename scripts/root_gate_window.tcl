# ==============================================================================
# root_gate_window.tcl     Window of the root switch's ck_core gate at the pins
# ==============================================================================

# At one corner, gives the times before a ck_core rising edge at its pin
# within which a rise of the scan_mode pin can meet the setup and hold times
# of the root switch's ck_core clock gate at that edge (interface document,
# section 7.2). scan_mode lowers the gate's enable through the asynchronous
# clear of its synchronizer, so that arc is timed and the synchronizer's
# clocked arc is left out. The setup and hold times are the cell library's at
# the layout's slews, and the delays carry the derates of
# scripts/root_gate_window.sdc.
# Usage: DEF=... SDC=scripts/root_gate_window.sdc CORNER=SS SPEF=... OUT=<file> \
#        openroad -exit -no_splash scripts/root_gate_window.tcl

source [file join [file dirname [info script]] timing_views.tcl]

set gate  u_clock_gen.u_root_mux.u_gate_clk0.u_cell
set syncs {u_clock_gen.u_root_mux.u_clk0_sync.u_sync_first$_DFF_PP0_
           u_clock_gen.u_root_mux.u_clk0_sync.u_sync_second$_DFF_PP0_}
set period [get_property [get_clocks ck_core] period]

if {![llength [get_cells $gate]]} { error "root_gate_window: no cell $gate" }
foreach sync $syncs {
    if {![llength [get_cells $sync]]} { error "root_gate_window: no cell $sync" }
    set_disable_timing -from CLK -to QN [get_cells $sync]
}
set sta_preset_clear_arcs_enabled 1

proc value {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "root_gate_window: no $property at [get_full_name $object]"
    }
    return $value
}

set enable [get_pins $gate/ENA]
set clock  [get_pins $gate/CLK]
set delay_max   [value $enable arrival_max_fall]
set delay_min   [value $enable arrival_min_fall]
set clock_early [value $clock arrival_min_rise]
set clock_late  [value $clock arrival_max_rise]

# Setup against the next edge, hold against the launching one; scan_mode is
# launched at time 0, so each required time follows from arrival and slack.
set setup_required [expr {[value $enable slack_max_fall] + $delay_max - $period}]
set hold_required  [expr {$delay_min - [value $enable slack_min_fall]}]
set setup [expr {$clock_early - $setup_required}]
set hold  [expr {$hold_required - $clock_late}]
set first [expr {$delay_max - $setup_required}]
set last  [expr {$delay_min - $hold_required}]
if {$first <= $last} { error "root_gate_window: empty window at $corner" }

set out [open $::env(OUT) w]
puts $out [format "%s\tsetup %.1f\thold %.1f\tscan_mode to enable %.1f to %.1f\tck_core to gate %.1f to %.1f\twindow %.1f to %.1f ps before the edge" \
    $corner $setup $hold $delay_min $delay_max $clock_early $clock_late $first $last]
close $out
puts "root_gate_window: done"
