# ==============================================================================
# hold_slack.tcl           Hold slack of every endpoint in one session
# ==============================================================================

# The flow's settings set their own thread count, so the caller's is kept.
set threads [thread_count]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_query.tcl]
set_thread_count $threads
set started [clock seconds]

set out        $::env(OUT)
set parasitics $::env(PARASITICS)
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed stage keeps only its guides, so the global routes are made again as
# the repair makes them, after the constraints, since the router weighs nets
# by slack. ROUTE=untimed routes ahead of the constraints instead, so that
# sessions with different corners see the same routes. The extracted layout
# is read as sign-off reads it, with the SPEF ahead of the constraints and
# again after them.
set route [expr {[info exists ::env(ROUTE)] ? $::env(ROUTE) : "timed"}]
set edits [expr {[info exists ::env(EDITS)] ? $::env(EDITS) : ""}]
switch $parasitics {
    placement {
        read_tree_constraints $::env(SDC) placement
    }
    global {
        # The first routes of the flow take the clock rule here.
        if {[info exists ::env(NDR)] && $::env(NDR) ne ""} {
            create_ndr -name $::env(NDR) -spacing *2 -width *1
            assign_ndr -ndr $::env(NDR) -all_clocks
        }
        set ::clock_tree_built 1
        if {$route eq "timed"} {
            read_sdc $::env(SDC)
            set_propagated_clock [all_clocks]
        }
        set_global_routing_layer_adjustment $signal_layers $groute_adjustment
        foreach {layer adjustment} $groute_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 100
        read_tree_constraints $::env(SDC) global
        if {$edits ne ""} {
            global_route -start_incremental
        }
    }
    spef {
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF)
    }
    default {
        error "hold_slack: PARASITICS is placement, global or spef, not $parasitics"
    }
}

# Lane cells that the repair put in ahead of its own work, as it does
if {$edits ne ""} {
    source $edits
    detailed_placement
    freeze_lanes
    estimate_wires $parasitics
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

# Each scene's slack is read from its own endpoint report, so that only pins
# with a hold check are listed.
set scenes [lmap scene [sta::scenes] { $scene name }]
set by_scene [dict create]
set pins [dict create]
foreach scene $scenes {
    set report $out.$scene.rpt
    set scene_option [expr {[llength $scenes] > 1 ? [list -scenes $scene] : {}}]
    report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -digits 3 {*}$scene_option > $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+) \([^)]*\) +\S+ +\S+ +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            set key [list $pin $scene]
            if {![dict exists $by_scene $key] || $slack < [dict get $by_scene $key]} {
                dict set by_scene $key $slack
            }
            dict set pins $pin 1
        }
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set stream [open $out w]
set columns [expr {[llength $scenes] > 1 ? $scenes : $corners}]
puts $stream "endpoint worst [join $columns { }]"
set count 0
foreach pin [lsort [dict keys $pins]] {
    set row {}
    set worst {}
    foreach scene $scenes {
        set key [list $pin $scene]
        if {[dict exists $by_scene $key]} {
            set slack [dict get $by_scene $key]
            lappend row $slack
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
            }
        } else {
            lappend row -
        }
    }
    puts $stream "$pin $worst [join $row { }]"
    incr count
}
puts $stream "end $count"
close $stream
puts "hold_slack: done, $count endpoints, [llength $scenes] scenes, [expr {[clock seconds] - $started}] s"
