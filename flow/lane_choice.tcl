# ==============================================================================
# lane_choice.tcl          Lane gate and leaf cells, one corner
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

read_db $::env(IN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# On a routed stage the database keeps only the guides, so the global routes
# are made again first.
if {$parasitics eq "global"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_global_routing_layer_adjustment $signal_layers $groute_adjustment
    foreach {layer adjustment} $groute_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
}
if {$parasitics eq "extracted"} { set_extraction_rules_file $platform/rcx_patterns.rules }
read_tree_constraints $::env(SDC) $parasitics

# The worst rise slew at the clock pins of a lane's registers. The limit on
# clock-pin slew holds at TT, whose session gives this column its use.
proc lane_slew {registers} {
    set worst ""
    foreach register $registers {
        set pin [get_pins -quiet $register/CLK]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew eq "INF"} continue
        if {$worst eq "" || $slew > $worst} { set worst $slew }
    }
    if {$worst eq ""} { error "Lanes: no clock pin slew among [llength $registers] lane registers" }
    return $worst
}

# The lowest and highest ck_core latency of the registers outside the lanes
# and of the SRAM clock pins. A lane whose ck_core registers leave the band
# widens the domain's skew.
proc core_band {lanes scene} {
    set in_lane {}
    dict for {gate lane} $lanes {
        foreach register [lindex $lane 2] { dict set in_lane $register 1 }
    }
    set values {}
    dict for {register latency} [dict get [clock_latencies $scene] ck_core] {
        if {![dict exists $in_lane $register]} { lappend values $latency }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set latency [register_latency [get_pins [sta_name $inst]/$::sram_clock_pin] $scene]
        if {$latency eq ""} { error "Lanes: no clock latency at SRAM [sta_name $inst]" }
        lappend values $latency
    }
    if {[llength $values] < 2} { error "Lanes: no ck_core latencies outside the lanes" }
    lrange [spread $values] 0 1
}

# A session holds one corner, because with several loaded a divided clock
# takes the slow corner's latency up to its gate at the fast one too.
set scene [lindex [scene_names] 0]
set lanes [crossing_lanes]
set table [open $::env(TABLE) w]
puts $table [format "%-44s %-20s %-22s %-22s %8s %8s %8s %8s %8s %8s %s" lane leaf_buffer gate leaf \
    low high mean core_low core_high slew now]
puts $table [format "band %.1f %.1f" {*}[core_band $lanes $scene]]

# The cells that the lanes have now, marked so that a trim of a routed layout
# changes only the lanes that miss the window
dict for {gate lane} $lanes {
    lassign $lane leaf divided core
    puts $table [format "%-44s %-20s %-22s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" $gate $leaf \
        [get_property [get_cells $gate] ref_name] [get_property [get_cells $leaf] ref_name] \
        {*}[lane_offsets $divided $core $scene] [lane_slew [concat $divided $core]] 1]
}

# On a routed layout a larger cell would be moved away from its lane by the
# legalizer, so there the choice keeps each cell's size and tries its other
# threshold voltages, which share its footprint.
set routed [expr {$parasitics eq "extracted"}]
if {$routed} {
    set pairs {}
    foreach gate_vt $lane_trim_vts {
        foreach leaf_vt $lane_trim_vts { lappend pairs [list $gate_vt $leaf_vt] }
    }
} else {
    set pairs {}
    foreach gate_cell $lane_gate_choices {
        foreach leaf_cell $lane_leaf_choices { lappend pairs [list $gate_cell $leaf_cell] }
    }
}
dict for {gate lane} $lanes {
    lassign $lane leaf
    dict set present $gate [list [get_property [get_cells $gate] ref_name] [get_property [get_cells $leaf] ref_name]]
}

foreach pair $pairs {
    lassign $pair gate_choice leaf_choice
    set chosen {}
    dict for {gate lane} $lanes {
        lassign $lane leaf
        lassign [dict get $present $gate] gate_now leaf_now
        if {$routed} {
            set gate_cell [regsub {_(R|L|SL)$} $gate_now _$gate_choice]
            set leaf_cell [regsub {_(R|L|SL)$} $leaf_now _$leaf_choice]
            if {[get_lib_cells -quiet $gate_cell] eq ""} { set gate_cell $gate_now }
            if {[get_lib_cells -quiet $leaf_cell] eq ""} { set leaf_cell $leaf_now }
        } else {
            lassign $pair gate_cell leaf_cell
        }
        set_lane_cell $gate $gate_cell
        set_lane_cell $leaf $leaf_cell
        dict set chosen $gate [list $gate_cell $leaf_cell]
    }
    # Extracted wires stay as they are when only the cells change.
    if {!$routed} { estimate_wires $parasitics }
    dict for {gate lane} $lanes {
        lassign $lane leaf divided core
        lassign [dict get $chosen $gate] gate_cell leaf_cell
        set offsets [lane_offsets $divided $core $scene]
        if {![llength $offsets]} { error "Lanes: no latencies for $gate" }
        puts $table [format "%-44s %-20s %-22s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" $gate $leaf \
            $gate_cell $leaf_cell \
            {*}$offsets [lane_slew [concat $divided $core]] 0]
    }
}
close $table
puts "Lanes: [dict size $lanes] lanes, [llength $pairs] cell pairs at $::env(CORNERS), $parasitics wires"
