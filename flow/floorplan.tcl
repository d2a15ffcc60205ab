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
# Outline from the synthesized area
# ------------------------------------------------------------------------------

# Flops are counted at their scan twins, since the swap below follows the
# outline.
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
set row_height  [microns [$site_object getHeight]]
set site_width  [microns [$site_object getWidth]]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {max($min_core_width, sqrt($core_area * $aspect_ratio))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

# The SRAM pins sit on the 48 nm grid of the M4 tracks only when the macro
# origin does. The core height is a whole number of 2.16 um steps, which fit
# both the rows and that grid, so the macro row flush with the north edge
# lands on it.
set height_step [expr {8 * $row_height}]
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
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

# South, west to east: host 0, host 1, clock, reset and test, host 2, host 3.
set middle [expr {$die_width / 2}]
set span   [expr {$control_pin_span / 2}]
set quarter [expr {$die_width / 4}]
set south_edges [list \
    0 [list 0 $quarter] \
    1 [list $quarter [expr {$middle - $span}]] \
    2 [list [expr {$middle + $span}] [expr {3 * $quarter}]] \
    3 [list [expr {3 * $quarter}] $die_width]]
foreach {port edge} $south_edges {
    lassign $edge from to
    set_io_pin_constraint -pin_names [get_ports host${port}_*] -region bottom:$from-$to
}
set_io_pin_constraint -region bottom:[expr {$middle - $span}]-[expr {$middle + $span}] \
    -pin_names [get_ports {ck_core scan_clk rst_n rst_mgt_n scan_mode scan_en scan_in* scan_out*}]

# North, each die group over its column
foreach group {0 1 2 3} {
    set from [expr {$core_margin + $group * $column}]
    set to   [expr {$from + $column}]
    set_io_pin_constraint -pin_names [get_ports "dg${group}_* ck_tsv_out$group"] -region top:$from-$to
}
set_io_pin_constraint -pin_names [get_ports rst_tsv_n] -region top:[expr {$middle - $span}]-[expr {$middle + $span}]

# West and east, as a band through the logic below the command queues, so
# that the bus on M4 runs clear of the SRAMs.
set logic_top [expr {$core_top - $data_height - $cmd_queue_gap - $cmd_height - $macro_halo}]
set band_middle [expr {($core_margin + $logic_top) / 2}]
set band [list [expr {$band_middle - $pass_pin_span / 2}] [expr {$band_middle + $pass_pin_span / 2}]]
set_io_pin_constraint -pin_names [get_ports pass_west*] -region left:[join $band -]
set_io_pin_constraint -pin_names [get_ports pass_east*] -region right:[join $band -]

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# Copies abut, so each pass_east bit must face the same bit of the
# neighbour's pass_west. The pin placer orders the two bands independently,
# so the east pins take the heights that it chose for the west ones.
foreach west [$block getBTerms] {
    if {![regexp {^pass_west\[(\d+)\]$} [$west getName] -> bit]} continue
    set west_box [lindex [[lindex [$west getBPins] 0] getBoxes] 0]
    set east_pin [lindex [[$block findBTerm "pass_east\[$bit\]"] getBPins] 0]
    set east_box [lindex [$east_pin getBoxes] 0]
    set layer [$east_box getTechLayer]
    set east_left  [$east_box xMin]
    set east_right [$east_box xMax]
    odb::dbBox_destroy $east_box
    odb::dbBox_create $east_pin $layer $east_left [$west_box yMin] $east_right [$west_box yMax]
}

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
