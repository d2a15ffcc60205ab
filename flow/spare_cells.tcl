# ==============================================================================
# spare_cells.tcl          Spare cell clusters on a grid
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_share   0.01
set spare_reach   30.0
set spare_copies  2
set spare_vt      R
set spare_tie     TIELOx1
set spare_kinds {
    nand  NAND2x1
    nor   NOR2x1
    inv   INVx1
    buf   BUFx2
    ao    AO21x1
    oa    OA21x2
    dff   DFFHQNx1
}

# The kit master of a name, else the nearest drive of the same function
proc spare_master {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master ne "NULL"} { return $master }
    regexp {^(\w+?)x(\d+)$} $name -> function drive
    set best NULL
    foreach lib [$::db getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp "^${function}x(\\d+)_ASAP7_75t_$::spare_vt\$" [$candidate getName] -> size]} continue
            if {$best eq "NULL" || abs($size - $drive) < abs($best_size - $drive)} {
                set best $candidate
                set best_size $size
            }
        }
    }
    if {$best eq "NULL"} { error "Spare: no master like $name in the libraries" }
    puts "Spare: $name is not in the libraries, [$best getName] is used"
    return $best
}

# ------------------------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------------------------

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} { error "Spare: [$inst getName] is already placed" }
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAP|TIE)} [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------------------

# Cells are stacked in three rows, widest first, each into the shortest row.
set row_site    [[lindex [$block getRows] 0] getSite]
set site_width  [$row_site getWidth]
set row_height  [$row_site getHeight]
set stack_rows  3

set members {}
dict for {short name} $spare_kinds {
    set master [spare_master $name]
    for {set n 0} {$n < $spare_copies} {incr n} { lappend members [list $short$n $master] }
}
lappend members [list tie [spare_master $spare_tie]]

set row_widths [lrepeat $stack_rows 0]
set layout {}
foreach member [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $members] {
    set level [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lappend layout [list {*}$member [lindex $row_widths $level] [expr {$level * $row_height}]]
    lset row_widths $level [expr {[lindex $row_widths $level] + [[lindex $member 1] getWidth]}]
}
set cluster_size   [llength $members]
set cluster_width  [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$stack_rows * $row_height}]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The count follows the share, and columns or rows are added until every point
# of a grid cell lies within the reach of its centre.
set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set target      [expr {max(1, round($spare_share * [llength $logic] / $cluster_size))}]
set columns     [expr {max(1, round(sqrt($target * $core_width / $core_height)))}]
set rows        [expr {max(1, int(ceil(double($target) / $columns)))}]
while {hypot($core_width / $columns, $core_height / $rows) / 2 > $spare_reach} {
    if {$core_width / $columns > $core_height / $rows} { incr columns } else { incr rows }
}
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]

# ------------------------------------------------------------------------------
# Keep-out areas
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc footprint_free {x y} {
    set x1 [expr {$x + $::cluster_width}]
    set y1 [expr {$y + $::cluster_height}]
    if {$x < [$::core xMin] || $y < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# A blocked point is searched out to half the shorter pitch, in steps of four
# rows, so that a moved cluster stays nearer its own grid point than any other.
set step   [expr {4 * $row_height}]
set radius [expr {round(min($pitch_x, $pitch_y) / 2 * $dbu)}]
set steps  [expr {$radius / $step}]
set offsets {}
for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
        set distance [expr {hypot($i, $j) * $step}]
        if {$distance <= $radius} { lappend offsets [list $distance [expr {$i * $step}] [expr {$j * $step}]] }
    }
}
set offsets [lsort -real -index 0 $offsets]

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------

set clusters {}
set moved    0
set dropped  0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set center_x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x * $dbu)}]
        set center_y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y * $dbu)}]
        set found 0
        foreach offset $offsets {
            lassign $offset distance dx dy
            set x [expr {[$core xMin] + round(($center_x + $dx - $cluster_width / 2 - [$core xMin]) \
                                              / double($site_width)) * $site_width}]
            set y [expr {[$core yMin] + round(($center_y + $dy - $cluster_height / 2 - [$core yMin]) \
                                              / double($row_height)) * $row_height}]
            if {[footprint_free $x $y]} { set found 1; break }
        }
        if {!$found} { incr dropped; continue }
        if {$distance > 0} { incr moved }
        lappend clusters [list $column $row $x $y]
    }
}

# The SRAM channels lie in the macro row, beyond the reach of the grid, so
# each channel gets a cluster of its own a third of the way down from its top.
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel 0
foreach left $macros {
    lassign $left lx0 ly0 lx1 ly1
    foreach right $macros {
        lassign $right rx0 ry0 rx1 ry1
        if {$rx0 - $lx1 < 2 * $halo + $cluster_width || $rx0 - $lx1 > round($channel_width * 2 * $dbu)} continue
        if {$ry1 != $ly1} continue
        set center_x [expr {($lx1 + $rx0) / 2}]
        set center_y [expr {$ly1 - min($ly1 - $ly0, $ry1 - $ry0) / 3}]
        set found 0
        foreach offset $offsets {
            lassign $offset distance dx dy
            set x [expr {[$core xMin] + round(($center_x - $cluster_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
            set y [expr {[$core yMin] + round(($center_y + $dy - $cluster_height / 2 - [$core yMin]) \
                                              / double($row_height)) * $row_height}]
            if {[footprint_free $x $y]} { set found 1; break }
        }
        if {!$found} { error "Spare: no room for a cluster in the channel at x [expr {$center_x / $dbu}] um" }
        lappend clusters [list ch$channel 0 $x $y]
        incr channel
    }
}

# ------------------------------------------------------------------------------
# Cells and tie nets
# ------------------------------------------------------------------------------

# Spares stay PLACED, so that detailed placement legalizes them among the logic.
# After detailed placement the caller should set them FIRM, which the later
# legalizers treat as fixed. Flops get no dont_touch, since the tree builder
# stops at a dont_touch register.
set untouched {}
foreach cluster $clusters {
    lassign $cluster column row x y
    set prefix spare_${column}_${row}

    # The flops' CLK pins sit on the tie net, which is typed SIGNAL so that no
    # clock step takes it for a clock. The net must not share the tie cell's
    # name, which a Verilog netlist cannot hold.
    set net [odb::dbNet_create $block ${prefix}_low]
    $net setSigType SIGNAL
    foreach member $layout {
        lassign $member short master offset_x offset_y
        set pin_type [expr {$short eq "tie" ? "OUTPUT" : "INPUT"}]
        set inst [odb::dbInst_create $block $master ${prefix}_$short]
        $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
        $inst setOrient R0
        $inst setPlacementStatus PLACED
        if {![string match dff* $short]} { lappend untouched $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq $pin_type} { $iterm connect $net }
        }
    }
    lappend untouched $net
}
global_connect

# Connections are refused once an object is dont_touch, so it is set last.
foreach object $untouched { $object setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance from every logic cell to its nearest cluster, once the cells are
# legal, with the summary line of the spares
proc report_spare_reach {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} continue
        lassign [$inst getLocation] x y
        lappend centres [list spare_$cluster $x $y]
    }
    set worst_distance 0.0
    set worst_cell     ""
    set worst_cluster  ""
    set logic_count    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(FILLER|DECAP|TAP|TIE)} [$master getName]]} continue
        incr logic_count
        set box [$inst getBBox]
        set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            lassign $centre name x y
            set distance [expr {hypot($x - $cell_x, $y - $cell_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set owner   $name
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_cell     [$inst getName]
            set worst_cluster  $owner
        }
    }
    set worst_distance [expr {$worst_distance / $dbu}]
    set spare_count [expr {[llength $centres] * $::cluster_size}]
    puts [format "Spare: farthest logic cell %s, %.1f um from %s" $worst_cell $worst_distance $worst_cluster]
    puts [format "Spare: %d clusters, %d cells, %.2f%% of %d logic cells, pitch %.1f x %.1f um, largest distance %.1f um" \
        [llength $centres] $spare_count [expr {100.0 * $spare_count / $logic_count}] $logic_count \
        $::pitch_x $::pitch_y $worst_distance]
}

puts [format "Spare: %d of %d grid points moved off keep-out areas, %d dropped, %d channel clusters" \
    $moved [expr {$columns * $rows}] $dropped $channel]
