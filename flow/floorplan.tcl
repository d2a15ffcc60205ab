# ==============================================================================
# floorplan.tcl            Outline, macros, pins, taps, grid and scan
# ==============================================================================

set netlist    $::env(NETLIST)
set sdc        $::env(SDC)
set out_prefix $::env(OUT_PREFIX)
source [file join [file dirname [info script]] load.tcl]

read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is release 1.1's, so the abstract seen by the base die stays
# the same. The synthesized area only reports the starting utilization, with
# flops counted at their scan twins.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set unscanned 0
        foreach pattern $unscanned_patterns {
            if {[string match $pattern [$inst getName]]} { set unscanned 1 }
        }
        if {!$unscanned && $twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [microns [$site_object getWidth]]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each die group owns a quarter of the width, group 0 at the west. The write
# data queue is mirrored and the read return queue is not, so both pin edges
# face the channel between them. The command queue sits below the channel.
set core_top    [expr {$core_margin + $core_height}]
set column      [expr {$core_width / 4}]
set data_master [$db findMaster fakeram7_64x256]
set cmd_master  [$db findMaster fakeram7_128x64]
set data_width  [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set cmd_width   [microns [$cmd_master getWidth]]
set cmd_height  [microns [$cmd_master getHeight]]
set pair_width  [expr {2 * $data_width + $channel_width}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_(egress|ingress)(\d)\.u_(cmd|data|read)_queue\.u_ram$} $name -> side group queue]} {
        error "Floorplan: macro $name has no place in the floorplan"
    }
    set pair_left [expr {$core_margin + $group * $column + ($column - $pair_width) / 2}]
    set top_row   [expr {$core_top - $data_height}]
    switch $queue {
        data {
            set location [list $pair_left $top_row]
            set orientation MY
        }
        read {
            set location [list [expr {$pair_left + $data_width + $channel_width}] $top_row]
            set orientation R0
        }
        cmd {
            set location [list [expr {$pair_left + $data_width + ($channel_width - $cmd_width) / 2}] \
                              [expr {$top_row - $cmd_queue_gap - $cmd_height}]]
            set orientation R0
        }
    }
    set x [expr {round([lindex $location 0] / $site_width) * $site_width}]
    set y [expr {floor([lindex $location 1] / $macro_pin_grid + 1e-6) * $macro_pin_grid}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channel density
# ------------------------------------------------------------------------------

# Both SRAM pin edges of a pair face the channel, so about 1,040 pin wires
# leave it through its mouth above the command queue. With logic placed in
# the mouth, the global router ended about 20 edges one track over capacity
# there. The mouth and the foot of the channel are kept free of placed logic,
# and so is a band beside the command queue's own pin edge.
foreach group {0 1 2 3} {
    set data [[$block findInst u_egress$group.u_data_queue.u_ram] getBBox]
    set cmd  [[$block findInst u_egress$group.u_cmd_queue.u_ram] getBBox]
    set mouth_top [expr {[$data yMin] + round($mouth_depth * $dbu)}]
    set mouth [odb::dbBlockage_create $block [$cmd xMin] [$cmd yMax] [$cmd xMax] $mouth_top]
    $mouth setSoft
    set pin_band [odb::dbBlockage_create $block [expr {[$cmd xMin] - round($pin_band_width * $dbu)}] \
        [$cmd yMin] [$cmd xMin] [$cmd yMax]]
    $pin_band setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin keeps its release 1.1 box, from the table that
# scripts/pin_table.py wrote from that layout. Copies abut, and the base die
# is drawn to that pin order.
set pin_table [open [file join [file dirname [info script]] pin_table.txt]]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "Floorplan: pin $name of the table is not a port" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr placed_pins
}
close $pin_table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "Floorplan: port [$bterm getName] has no pin in the table" }
}
puts "Floorplan: $placed_pins pins from the table"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] power.tcl]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
