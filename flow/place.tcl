# ==============================================================================
# place.tcl                Global placement, scan chains and placed timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set out_prefix $::env(OUT_PREFIX)
read_db $::env(FLOORPLAN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# First placement, for the scan order
# ------------------------------------------------------------------------------

global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Lane clusters
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_query.tcl]
set block [ord::get_db_block]
lassign [crossing_partners] partners owners
set pulled 0
dict for {gate_name registers} $partners {
    set gate [$block findInst $gate_name]
    set members [list $gate]
    foreach sink [gate_sinks $gate] { lappend members [$block findInst $sink] }
    foreach register [dict keys $registers] {
        if {[dict size [dict get $owners $register]] == 1} { lappend members [$block findInst $register] }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x + $lane_pull * ($center_x - $x))}] [expr {round($y + $lane_pull * ($center_y - $y))}]
        incr pulled
    }
}
puts "Placed: [dict size $partners] lane clusters, $pulled cells pulled to their lane"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]

detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
report_spare_reach
check_placement -verbose

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Unconstrained ends stop the flow. The forwarded clock outputs are reported
# as such, but they are clock sources and carry no data, and the spare flops
# have their clock tied off until an ECO uses them.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [lrange [split $setup_report "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $clock_sources && ![string match spare_* $name]} { lappend open_ends $name }
}
if {[llength $open_ends]} {
    error "Placed: [llength $open_ends] unconstrained endpoints, first [lindex $open_ends 0]"
}

# Unconnected supplies stop the flow.
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
    }
}
if {$unpowered} { error "Placed: $unpowered supply pins are not connected" }

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst failing path of each unit
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_property [get_property $path startpoint] full_name]
    regexp {^[^./]+} $end unit
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $start $end]
    }
}
dict for {unit path} $worst {
    lassign $path slack start end
    puts [format "Placed: %-16s %5d failing ends, worst %7.1f ps from %s to %s" \
        $unit [dict get $failing $unit] $slack $start $end]
}

# Figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Placed: setup WNS %.1f ps, TNS %.1f ps at %s" [worst_slack -max] [total_negative_slack -max] $corner]
puts [format "Placed: %d cells, %d flops, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cells $flops $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
