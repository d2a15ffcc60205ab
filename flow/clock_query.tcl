# ==============================================================================
# clock_query.tcl          Register latencies and crossing offsets
# ==============================================================================

# Latency of a register's rising clock edge, midway between early and late
proc register_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Timer name of a database instance, without the escapes of the database
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc divider_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::divider_gate_patterns {
            if {[string match $pattern [$inst getName]]} { lappend gates $inst }
        }
    }
    return $gates
}

# Registers below a gate, through the buffers of its subtree
proc gate_sinks {gate} {
    lindex [gate_subtree $gate] 0
}

proc subtree_buffers {gate} {
    lindex [gate_subtree $gate] 1
}

proc gate_subtree {gate} {
    set sinks {}
    set buffers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend outputs $out }
            }
            if {[string match {*BUF*} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
                lappend nets [[lindex $outputs 0] getNet]
                lappend buffers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks [sta_name $inst]
            }
        }
    }
    list $sinks $buffers
}

# {clock {register latency}} for the rising-edge registers of every clock
proc clock_latencies {scene} {
    set found {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set inst [$pin instance]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
            if {[string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} continue
            if {[string match $::root_switch_pattern [get_full_name $inst]]} continue
            set latency [register_latency $pin $scene]
            if {$latency ne ""} { dict set found [get_name $clock] [get_full_name $inst] $latency }
        }
    }

    # A register behind a divider gate counts for its divided clock alone.
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated] || ![dict exists $found [get_name $clock]]} continue
        foreach master [dict keys $found] {
            if {$master eq [get_name $clock]} continue
            foreach register [dict keys [dict get $found [get_name $clock]]] {
                dict unset found $master $register
            }
        }
    }
    return $found
}

# {gate {offsets}}: divided clock minus ck_core latency at each crossing pair
proc crossing_offsets {latencies} {
    set offsets {}
    foreach clock {ck_core ck_tsv ck_mgt} {
        if {![dict exists $latencies $clock]} { return $offsets }
    }
    set owner {}
    foreach gate [divider_gates] {
        foreach sink [gate_sinks $gate] { dict set owner $sink [$gate getName] }
    }
    set core [dict get $latencies ck_core]
    set pairs {}
    foreach divided {ck_tsv ck_mgt} {
        set side [dict get $latencies $divided]
        foreach {from to} [list ck_core $divided $divided ck_core] {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                           -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
            foreach path $paths {
                set start [get_full_name [[get_property $path startpoint] instance]]
                set end   [get_full_name [[get_property $path endpoint] instance]]
                if {$from eq "ck_core"} {
                    lassign [list $start $end] core_reg divided_reg
                } else {
                    lassign [list $end $start] core_reg divided_reg
                }
                if {![dict exists $core $core_reg] || ![dict exists $side $divided_reg]} continue
                if {![dict exists $owner $divided_reg]} continue
                dict set pairs [dict get $owner $divided_reg] "$core_reg $divided_reg" \
                    [expr {[dict get $side $divided_reg] - [dict get $core $core_reg]}]
            }
        }
    }
    dict for {gate values} $pairs { dict set offsets $gate [dict values $values] }
    return $offsets
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

proc report_clock_figures {label} {
    set scenes [scene_names]
    foreach scene $scenes {
        report_scene_clocks [expr {[llength $scenes] > 1 ? "$label $scene" : $label}] $scene
    }
}

proc report_scene_clocks {label scene} {
    set latencies [clock_latencies $scene]
    dict for {clock registers} $latencies {
        lassign [spread [dict values $registers]] low high mean
        puts [format "%s: %-8s %5d registers, latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
            $label $clock [dict size $registers] $low $high $mean [expr {$high - $low}]]
    }
    set main ""
    dict for {clock registers} $latencies {
        if {$main eq "" || [dict size $registers] > [dict size [dict get $latencies $main]]} { set main $clock }
    }
    set mean [lindex [spread [dict values [dict get $latencies $main]]] 2]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set latency [register_latency [get_pins [$inst getName]/$::sram_clock_pin] $scene]
        puts [format "%s: %-30s clock %6.1f ps, %5.1f ps from the %s mean" \
            $label [$inst getName] $latency [expr {$latency - $mean}] $main]
    }
    set outside_total 0
    set pair_total 0
    dict for {gate offsets} [crossing_offsets $latencies] {
        lassign [spread $offsets] low high mean
        set outside 0
        foreach offset $offsets {
            if {$offset < $::window_low || $offset > $::window_high} { incr outside }
        }
        incr outside_total $outside
        incr pair_total [llength $offsets]
        puts [format "%s: %-28s %5d crossing pairs, divided clock %5.1f to %5.1f ps after ck_core, mean %5.1f, %d outside the window" \
            $label $gate [llength $offsets] $low $high $mean $outside]
    }
    puts [format "%s: window %.0f to %.0f ps missed at %d of %d crossing pairs" $label $::window_low $::window_high \
        $outside_total $pair_total]
}

# {gate {ck_core registers}} and {register {gates}}: the ck_core registers
# that exchange data with the registers under each divider gate
proc crossing_partners {} {
    set block [ord::get_db_block]
    set divided {}
    foreach gate [divider_gates] {
        foreach sink [gate_sinks $gate] { dict set divided $sink [$gate getName] }
    }
    set partners {}
    set owners {}
    foreach gate [divider_gates] {
        set inputs {}
        set outputs {}
        foreach sink [gate_sinks $gate] {
            set inst [$block findInst $sink]
            if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set pin_name [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                if {[$iterm isInputSignal] && $pin_name ni {CLK SI SE}} { lappend inputs [get_pins $sink/$pin_name] }
                if {[$iterm isOutputSignal]} { lappend outputs [get_pins $sink/$pin_name] }
            }
        }
        set found {}
        if {[llength $inputs]} { set found [concat $found [get_fanin -to $inputs -flat -startpoints_only]] }
        if {[llength $outputs]} { set found [concat $found [get_fanout -from $outputs -flat -endpoints_only]] }
        foreach object $found {
            set name [get_full_name $object]
            if {![regexp {^(.*)/[^/]+$} $name -> owner]} continue
            if {[dict exists $divided $owner]} continue
            set inst [$block findInst $owner]
            if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            dict set partners [$gate getName] $owner 1
            dict set owners $owner [$gate getName] 1
        }
    }
    return [list $partners $owners]
}

# Name of a lane's leaf buffer, made from its gate's name, since several
# lanes can share one parent net
proc lane_leaf_name {gate} {
    return lane_leaf_[string trim [regsub -all {[^A-Za-z0-9]+} $gate _] _]
}

# The lanes of a built tree: {gate {leaf divided_registers core_registers}}
proc crossing_lanes {} {
    set lanes {}
    foreach gate [divider_gates] {
        set leaf [[ord::get_db_block] findInst [lane_leaf_name [sta_name $gate]]]
        if {$leaf eq "NULL"} continue
        set core [lindex [net_subtree [[$leaf findITerm Y] getNet]] 0]
        dict set lanes [sta_name $gate] [list [sta_name $leaf] [gate_sinks $gate] $core]
    }
    return $lanes
}

proc net_subtree {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {*BUF*} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
                lappend buffers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks [sta_name $inst]
            }
        }
    }
    list $sinks $buffers
}

# Lowest, highest and mean divided-minus-ck_core latency of a lane, taking
# every divided register against every ck_core register of the lane, then
# the lowest and highest latency of its ck_core registers
proc lane_offsets {divided core scene} {
    set divided_latencies {}
    foreach register $divided {
        if {![regexp {^(SDF|DFF)} [[[[ord::get_db_block] findInst $register] getMaster] getName]]} continue
        set latency [register_latency [get_pins $register/CLK] $scene]
        if {$latency ne ""} { lappend divided_latencies $latency }
    }
    set core_latencies {}
    foreach register $core {
        set latency [register_latency [get_pins $register/CLK] $scene]
        if {$latency ne ""} { lappend core_latencies $latency }
    }
    if {![llength $divided_latencies] || ![llength $core_latencies]} { return {} }
    lassign [spread $divided_latencies] divided_low divided_high divided_mean
    lassign [spread $core_latencies] core_low core_high core_mean
    list [expr {$divided_low - $core_high}] [expr {$divided_high - $core_low}] [expr {$divided_mean - $core_mean}] \
        $core_low $core_high
}

# Keeps repair and legalization off every cell of the lanes
proc freeze_lanes {} {
    set block [ord::get_db_block]
    dict for {lane members} [crossing_lanes] {
        lassign $members leaf divided core
        foreach name [concat [list $lane $leaf] $divided $core] {
            set inst [$block findInst $name]
            $inst setDoNotTouch 1
            $inst setPlacementStatus FIRM
        }
    }
}

# Swaps the cell of a lane gate or leaf buffer. The cell is left free to be
# legalized, and freeze_lanes fixes it again afterwards.
proc set_lane_cell {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [get_lib_cells $master]
    $inst setPlacementStatus PLACED
}
