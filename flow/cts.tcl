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
set dbu [$block getDbUnitsPerMicron]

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

# The tree is built from the clock mux on, so ck_core gets its port buffer
# by name too.
insert_buffer -buffer_cell [lindex $cts_buffers 0] -net ck_core \
    -buffer_name ck_core_port_buffer -net_name ck_core_buffered

# scan_en is held by case analysis in both modes and fans out to every scan
# flop, so it gets a strong buffer by name, behind which repair builds its
# tree. scan_mode is held in this mode at its buffer in clock_gen, so it is
# buffered above with the other inputs.
insert_buffer -buffer_cell $port_buffer_strong_cell -net scan_en \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# The buffers are moved to the logic they serve. Beside the pins they would
# crowd the SRAM channels, which the die port wires reach over the macros.
# They are also kept from repair, whose logic remapping had taken the
# buffer of dg1_rdata_tag[6] into a gate. Repair cannot size them then, so a
# port buffer with a wide fanout is made strong here: sign-off drives each
# port through a BUFx2, and a weak buffer on the 73 gate test enables left 43
# pins over the slew limit.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] > $port_buffer_wide_fanout} {
        replace_cell [get_cells [sta_name $inst]] [get_lib_cells $port_buffer_strong_cell]
    }
    $inst setDoNotTouch 1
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
# Crossing lanes
# ------------------------------------------------------------------------------

# Each divider gate and the ck_core registers that exchange data with its
# registers form a lane. The lane's ck_core leaf buffer and its gate hang on
# one parent net, so both sides of every pair see the same tree above it.
lassign [crossing_partners] partners owners
dict for {register gates} $owners {
    if {[dict size $gates] > 1} {
        puts "Lanes: $register pairs with [dict size $gates] gates, kept in [lindex [dict keys $gates] 0]"
    }
}

set root_net ""
set tree_nets {}
set treed_lanes {}
set lane_registers {}
set lane_count 0
foreach gate [divider_gates] {
    set gate_name [sta_name $gate]
    set gate_net  [[$gate findITerm GCLK] getNet]
    if {$root_net eq ""} { set root_net [[$gate findITerm CLK] getNet] }
    move_to_loads $gate $gate_net

    set core_pins {}
    set sum_x 0
    set sum_y 0
    foreach register [dict keys [dict get $partners [$gate getName]]] {
        if {[lindex [dict keys [dict get $owners $register]] 0] ne [$gate getName]} continue
        set inst [$block findInst $register]
        if {[[$inst findITerm CLK] getNet] ne $root_net} continue
        lappend core_pins [get_pins [sta_name $inst]/CLK]
        dict set lane_registers [sta_name $inst] 1
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $core_pins]} continue
    lassign [$gate getLocation] gate_x gate_y
    set leaf_x [expr {double($sum_x) / [llength $core_pins] / $dbu}]
    set leaf_y [expr {double($sum_y) / [llength $core_pins] / $dbu}]
    set parent_x [expr {($leaf_x + double($gate_x) / $dbu) / 2}]
    set parent_y [expr {($leaf_y + double($gate_y) / $dbu) / 2}]

    set parent [insert_buffer -buffer_cell $lane_parent_cell \
                    -load_pins [concat [get_pins $gate_name/CLK] $core_pins] \
                    -location [list $parent_x $parent_y] -buffer_name lane_parent -net_name lane_parent_net]
    set leaf [insert_buffer -buffer_cell $lane_leaf_cell -load_pins $core_pins \
                  -location [list $leaf_x $leaf_y] -buffer_name lane_leaf -net_name lane_leaf_net]
    set leaf_inst [$block findInst [get_full_name $leaf]]
    $leaf_inst rename [lane_leaf_name $gate_name]
    replace_cell [get_cells $gate_name] [get_lib_cells $lane_gate_cell]

    # Large lanes get a tree below the gate and below the leaf buffer.
    set leaf_net [[$leaf_inst findITerm Y] getNet]
    set trees 0
    if {[llength [gate_sinks $gate]] > $lane_direct_sinks} { lappend tree_nets [$gate_net getName]; incr trees }
    if {[llength $core_pins] > $lane_direct_sinks} { lappend tree_nets [$leaf_net getName]; incr trees }
    if {$trees == 2} { dict set treed_lanes [$gate getName] 1 }
    incr lane_count
    puts [format "Lanes: %-44s %4d ck_core, %4d divided registers" $gate_name [llength $core_pins] \
        [llength [gate_sinks $gate]]]
}
puts "Lanes: $lane_count lanes, [llength $tree_nets] lane nets with a tree"
detailed_placement

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# A tap buffer at the centroid of each clock region takes the region's sinks
# off the root net. The west and east taps each hang on a spine buffer, and
# both spine buffers on a root buffer at the clock mux, so every tap sees the
# same two levels above it. The trunk cells are fixed before the tree builder
# runs below the taps.
set root_nets [list [$root_net getName]]
if {$clock_trunk} {
    set root_driver [$root_net getFirstOutput]
    set region_sinks {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set region ""
        foreach {name patterns} $clock_regions {
            foreach pattern $patterns {
                if {$region eq "" && [string match $pattern [sta_name $inst]]} { set region $name }
            }
        }
        dict lappend region_sinks $region $iterm
    }
    proc centroid {iterms} {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    }
    set tap_places {}
    dict for {region iterms} $region_sinks {
        if {$region ne ""} { dict set tap_places $region [centroid $iterms] }
    }

    # Sinks of no region, such as the crossbars' registers and the lane parents,
    # go to the nearest tap.
    if {[dict exists $region_sinks ""]} {
        foreach iterm [dict get $region_sinks ""] {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            dict for {region place} $tap_places {
                lassign $place tap_x tap_y
                set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
                if {$best eq "" || $distance < $best_distance} { set best $region; set best_distance $distance }
            }
            dict lappend region_sinks $best $iterm
        }
        dict unset region_sinks ""
    }

    proc sta_pins {iterms} {
        lmap iterm $iterms { get_pins "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]" }
    }
    proc microns_of {place} {
        lmap value $place { expr {double($value) / $::dbu} }
    }

    set trunk_cells {}
    set tap_nets {}
    set spine_loads {west {} east {}}
    lassign [[$root_driver getInst] getLocation] root_x root_y
    dict for {region iterms} $region_sinks {
        set place [centroid $iterms]
        set tap [insert_buffer -buffer_cell $trunk_tap_cell -load_pins [sta_pins $iterms] \
                     -location [microns_of $place] -buffer_name clock_tap_$region -net_name clock_tap_${region}_net]
        set tap_inst [$block findInst [get_full_name $tap]]
        lappend trunk_cells $tap_inst
        lappend tap_nets [[[$tap_inst findITerm Y] getNet] getName]
        set side [expr {[lindex $place 0] < $root_x ? "west" : "east"}]
        dict lappend spine_loads $side [$tap_inst findITerm A]
        puts [format "Trunk: tap %-8s %5d sinks at %6.1f %6.1f um" $region [llength $iterms] {*}[microns_of $place]]
    }
    set root_loads {}
    foreach side {west east} {
        set loads [dict get $spine_loads $side]
        set place [centroid $loads]
        set spine [insert_buffer -buffer_cell $trunk_spine_cell -load_pins [sta_pins $loads] \
                       -location [microns_of [list [expr {([lindex $place 0] + $root_x) / 2}] [lindex $place 1]]] \
                       -buffer_name clock_spine_$side -net_name clock_spine_${side}_net]
        set spine_inst [$block findInst [get_full_name $spine]]
        lappend trunk_cells $spine_inst
        lappend root_loads [$spine_inst findITerm A]
    }
    set root [insert_buffer -buffer_cell $trunk_root_cell -load_pins [sta_pins $root_loads] \
                  -location [microns_of [list $root_x $root_y]] -buffer_name clock_root -net_name clock_root_net]
    lappend trunk_cells [$block findInst [get_full_name $root]]
    detailed_placement
    foreach cell $trunk_cells { $cell setPlacementStatus FIRM }

    # The trunk nets take doubled spacing at the minimum width, which the kit's
    # width tables allow on every clock layer.
    create_ndr -name clock_trunk -spacing $trunk_ndr_spacing -width $trunk_ndr_width
    foreach cell $trunk_cells {
        assign_ndr -ndr clock_trunk -net [[[$cell findITerm Y] getNet] getName]
    }
    set root_nets $tap_nets
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The lane nets below the parent buffers stay out of the tree builder's
# reach, apart from the large ones, so that its balancing leaves them alone.
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -root_buf [lindex $cts_buffers 0] -buf_list $cts_buffers \
    -clk_nets [concat $root_nets $tree_nets]
set_propagated_clock [all_clocks]

# The lane parent buffers only kept each gate and leaf buffer together while
# the tree was built. Both now move onto the tree net that fed the parent,
# which saves the level that made the lane registers the latest of ck_core.
# A lane with a tree below both its gate and its leaf buffer moves one level
# higher still, onto the net that feeds the tree buffer above the parent: its
# trees had put its ck_core registers some 30 to 50 ps after the rest of
# ck_core at SS. A tree buffer left with no load goes.
foreach gate [divider_gates] {
    set parent_net [[$gate findITerm CLK] getNet]
    set parent [[$parent_net getFirstOutput] getInst]
    if {![string match lane_parent* [$parent getName]]} continue
    set feed [[$parent findITerm A] getNet]
    set skipped ""
    if {[dict exists $treed_lanes [$gate getName]]} {
        set above [$feed getFirstOutput]
        if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
            set skipped [$above getInst]
            set feed [[$skipped findITerm A] getNet]
        }
    }
    foreach iterm [$parent_net getITerms] {
        if {[$iterm getInst] eq $parent} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $parent_net
    if {$skipped ne ""} {
        set skipped_net [[$skipped findITerm Y] getNet]
        if {[llength [$skipped_net getITerms]] == 1} {
            odb::dbInst_destroy $skipped
            odb::dbNet_destroy $skipped_net
        }
        puts "Lanes: [sta_name $gate] has trees on both sides and hangs one level higher"
    }
}

# Repair keeps its hands off the lanes, and legalization leaves them where
# they are: a resized or displaced register changes the load on its leaf
# buffer or gate, and the shift mode hold buffers had moved lane offsets by 5
# to 9 ps after the cells were chosen. Hold buffers can still go on their
# inputs.
detailed_placement
freeze_lanes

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
    if {[dict exists $gated [sta_name $inst]] || [dict exists $lane_registers [sta_name $inst]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match lane_* [[$driver getInst] getName]]} continue
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
}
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

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

# The chains were stitched at placement, before any leaf existed. Reordered on
# the built tree, most hops stay within one leaf net and need no hold buffer.
source [file join [file dirname [info script]] scan_restitch.tcl]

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
