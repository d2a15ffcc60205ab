# ==============================================================================
# cts.tcl                  Port buffers, clock trees and divider gate pads
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set out_prefix $::env(OUT_PREFIX)
read_db $::env(PLACED)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wire at 51 ohm/um. The trunks run on M5 and above,
# which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Puts a cell at the centre of the instances on a net that it drives
proc move_to_loads {inst net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked far ahead of the
# registers. The SRAM pins are taken off here and hung on the register tree
# once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm $sram_clock_pin] disconnect
    lappend srams $inst
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets a buffer before any logic. Clock and constant
# ports are left out.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs

# scan_clk is held at 0 by the func SDC, and buffer_ports skips an input under
# case analysis, so its buffer goes in by name.
insert_buffer -buffer_cell [lindex $cts_buffers 0] -net scan_clk \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered

# The buffers are moved to the logic they serve. Beside the pins they would
# crowd the SRAM channels, which the die port wires reach over the macros.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$input getBTerms]]} {
        move_to_loads $inst $output
    } else {
        set driver [$input getFirstOutput]
        if {$driver ne "NULL"} { $inst setLocation {*}[[$driver getInst] getLocation] }
    }
}

# ------------------------------------------------------------------------------
# Divider gates beside their registers
# ------------------------------------------------------------------------------

foreach gate [divider_gates] {
    move_to_loads $gate [[$gate findITerm GCLK] getNet]
}
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Leaves aim at the clock slew limit, which keeps the tree shallow.
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -root_buf [lindex $cts_buffers 0] -buf_list $cts_buffers
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside the nearest ck_core leaf buffer,
# fed from the tree two levels above the registers. The early clock gives the
# 50 ps input hold of the SRAM without hold buffers, and the 25 fF pin stays
# off the shared nets.
set gated {}
foreach gate [divider_gates] {
    foreach sink [gate_sinks $gate] { dict set gated $sink 1 }
}
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[dict exists $gated [sta_name $inst]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
}
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {name buffer} $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    $pin connect $feed
    lassign [$best getLocation] x y
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/$sram_clock_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock_net
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Divider gate pads
# ------------------------------------------------------------------------------

# Distance of a gate's crossing pairs from the 0 to 20 ps window at every
# corner, with their distance from the aim as the tie-break
proc window_costs {} {
    set costs {}
    foreach scene [scene_names] {
        dict for {gate offsets} [crossing_offsets [clock_latencies $scene]] {
            lassign [spread $offsets] low high mean
            set outside [expr {max(0.0, -$low) + max(0.0, $high - 2 * $::crossing_aim)}]
            set off_aim [expr {abs($mean - $::crossing_aim)}]
            if {![dict exists $costs $gate]} { dict set costs $gate {0.0 0.0 {}} }
            lassign [dict get $costs $gate] sum_outside sum_off_aim means
            dict set costs $gate [list [expr {$sum_outside + $outside}] [expr {$sum_off_aim + $off_aim}] \
                                      [concat $means [format %.1f $mean]]]
        }
    }
    return $costs
}

proc set_subtree_vt {gate vt} {
    foreach buffer [subtree_buffers $gate] {
        set master [regsub {_(SL|L|R)$} [[$buffer getMaster] getName] _$vt]
        replace_cell [get_cells [sta_name $buffer]] [get_lib_cells $master]
    }
}

proc try_options {pad} {
    foreach vt $::subtree_vts {
        foreach gate [divider_gates] { set_subtree_vt $gate $vt }
        estimate_parasitics -placement
        dict for {gate cost} [window_costs] {
            lassign $cost outside off_aim means
            puts [format "Clock: %-28s pad %-18s subtree %-2s outside %5.1f ps, means %s" $gate $pad $vt $outside $means]
            if {[dict exists $::choice $gate]} {
                lassign [dict get $::choice $gate] - - best_outside best_off_aim
                if {$outside > $best_outside || ($outside == $best_outside && $off_aim >= $best_off_aim)} continue
            }
            dict set ::choice $gate [list $pad $vt $outside $off_aim $means]
        }
    }
}

# Each gate tries its subtree in every Vt, with and without a pad on its
# clock input, and keeps the choice that holds its crossing pairs best in the
# window at both corners.
set choice {}
try_options none
set pads {}
foreach gate [divider_gates] {
    lassign [$gate getLocation] x y
    set pad [insert_buffer -buffer_cell $gate_pad_cell -load_pins [get_pins [sta_name $gate]/CLK] \
                 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                 -buffer_name divider_pad -net_name divider_pad_net]
    dict set pads [sta_name $gate] [get_full_name $pad]
}
try_options $gate_pad_cell

foreach gate [divider_gates] {
    set name [sta_name $gate]
    lassign [dict get $choice $name] pad vt outside off_aim means
    puts [format "Clock: %-28s chosen pad %-18s subtree %-2s outside %5.1f ps, means %s" $name $pad $vt $outside $means]
    set_subtree_vt $gate $vt
    if {$pad ne "none"} continue
    set pad_inst [$block findInst [dict get $pads $name]]
    set feed [[$pad_inst findITerm A] getNet]
    set padded [[$pad_inst findITerm Y] getNet]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed
    odb::dbInst_destroy $pad_inst
    odb::dbNet_destroy $padded
}
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

read_tree_constraints $::env(SDC) placement

# ------------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------------

foreach scene [scene_names] {
    report_clock_skew -scenes $scene -digits 1
    report_clock_skew -scenes $scene -hold -digits 1
}
report_clock_figures Clock
puts [format "Clock: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at %s" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $corners]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
