# ==============================================================================
# eco.tcl                  Timing repair and edits on the filled database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set step    $::env(ECO_STEP)
set mode    $::env(MODE)
set figures $::env(FIGURES)
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
read_tree_constraints $::env(SDC) extracted

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# The test inputs are held by case analysis in both modes, and a net that
# carries a constant gets no slew, so their trees' slew, capacitance and
# fanout are counted and repaired with the case analysis lifted. Sign-off's
# electrical check counts those nets. The func constraints hold scan_mode at
# its buffer in clock_gen, behind the root switch, and shift at the port.
set test_pins [list [sta::get_port_pin [get_ports scan_en]] [sta::get_port_pin [get_ports scan_mode]] \
                   [get_pins u_clock_gen.u_scan_mode_buffer.u_cell/Y]]

proc lift_test_case {} {
    set values {}
    foreach pin $::test_pins {
        set value [sta::pin_case_logic_value $pin]
        if {$value in {0 1}} { lappend values $pin $value }
    }
    if {[llength $values] < 4} { error "ECO: scan_en and scan_mode need case values in the mode's constraints" }
    foreach {pin value} $values { unset_case_analysis $pin }
    return $values
}

proc restore_test_case {values} {
    foreach {pin value} $values { set_case_analysis $value $pin }
}

# One line of the summary table for the single corner of a measuring session.
if {$step eq "measure"} {
    set timing [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    lift_test_case
    set line [format "%-7s %-6s %-6s %9.1f %9.1f %9.1f %9.1f %6d %6d %6d" $::env(LABEL) $mode $corners \
        {*}$timing [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    puts "ECO figures: $line"
    set channel [open $figures a]
    puts $channel $line
    close $channel
    exit
}

# ------------------------------------------------------------------------------
# Work of this round
# ------------------------------------------------------------------------------

# The latest single-corner figures of the mode decide what fails, taken
# before the rounds and again after each round, so that a round sees what
# the rounds before it changed. A session with both corners gives the divided
# clocks the slow latency at the fast corner too, so it would see hold misses
# that sign-off does not. Hold fails below the stage's margin.
set latest {}
if {[file exists $figures]} {
    set channel [open $figures]
    foreach line [split [read $channel] \n] {
        lassign $line label line_mode corner
        if {$label ni {before between} || $line_mode ne $mode} { continue }
        dict set latest $corner $line
    }
    close $channel
}
set failing {}
dict for {corner line} $latest {
    lassign $line label line_mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
    if {$slew + $capacitance + $fanout > 0} { lappend failing design }
    if {$setup_wns < 0.0} { lappend failing setup }
    if {$hold_wns < $eco_hold_margin} { lappend failing hold }
}
set failing [lsort -unique $failing]
set edit_list [expr {[info exists ::env(ECO_TCL)] ? $::env(ECO_TCL) : ""}]
if {![llength $failing] && $edit_list eq ""} {
    puts "ECO $mode: nothing fails, 0 changes"
    exit
}
if {[llength $failing]} { puts "ECO $mode: repairing [join $failing {, }]" }

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc pin_snapshot {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set cells_before [cell_snapshot $block]
set pins_before  [pin_snapshot $block]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits and repair
# ------------------------------------------------------------------------------

if {$edit_list ne ""} {
    puts "ECO $mode: edit list $edit_list"
    source $edit_list
}

if {"design" in $failing} {
    set case_values [lift_test_case]
    repair_design -case_ports
    restore_test_case $case_values
}
if {"setup" in $failing} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$setup_repair_options_routed
}
if {"hold" in $failing} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
    set_dont_use [get_lib_cells $hold_delay_cells]
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set cells_after [cell_snapshot $block]
set inserted {}
set resized  {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend inserted $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    }
}
set removed [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]

# An edit list may also move cells, which are legalized like new ones
set moved {}
dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $cell 0]
        && [dict get $cells_before $name] ne $cell} {
        lappend moved $name
    }
}
set changes [expr {[llength $inserted] + [llength $removed] + [llength $resized] + [llength $moved]}]
set changed [dict create]
foreach name [concat $inserted $resized $moved] { dict set changed $name 1 }
puts "ECO $mode: $changes changes, [llength $inserted] inserted, [llength $removed] removed,\
    [llength $resized] resized, [llength $moved] moved"

# A repair that changed nothing leaves the input as it is, so that no file is
# written. An edit list may change connections alone, so it always continues.
if {!$changes && $edit_list eq ""} {
    puts "ECO $mode: 0 changes"
    exit
}

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves only the changed ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $name]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells is new, resized
# or moved.
set touched [dict create]
dict for {name cell} [cell_snapshot $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} { continue }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} [pin_snapshot $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO $mode: [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file $::env(OUT_PREFIX).congestion.rpt

# An untouched net can stop the router with DRT-1231 (a pin without access).
# An edit list that also destroys that net's wire cures it.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(OUT_PREFIX).drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set channel [open $::env(OUT_PREFIX).drc.rpt]
set router_report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $router_report]
if {!$violations && [string trim $router_report] ne ""} {
    error "ECO $mode: no violation count in $::env(OUT_PREFIX).drc.rpt"
}

# A further call of the router goes on from its wires and may close what its
# rounds left open. The nets that the report names are routed again from
# their guides, up to three times: the lane edit of attempt 3 left one short
# on M4 after the router's 17 rounds.
for {set retry 0} {$violations && $retry < 3} {incr retry} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $router_report] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $::env(OUT_PREFIX).drc.rpt -verbose 1 \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set channel [open $::env(OUT_PREFIX).drc.rpt]
    set router_report [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type} $router_report]
    puts "ECO $mode: $violations router violations after routing again"
}
puts "ECO $mode: $violations router violations"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set channel [open $figures a]
puts $channel [format "%-7s %-6s inserted %d removed %d resized %d router_violations %d" \
    $step $mode [llength $inserted] [llength $removed] [llength $resized] $violations]
close $channel

write_db  $::env(OUT_PREFIX).odb
write_def $::env(OUT_PREFIX).def
write_verilog $::env(OUT_PREFIX).v
