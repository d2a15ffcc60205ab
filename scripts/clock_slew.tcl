# ==============================================================================
# clock_slew.tcl           Clock pins over a slew limit, by driving net
# ==============================================================================

# Reads a routed database (IN_DB) with extracted parasitics at one corner
# (CORNERS, such as TT) and the mode's constraints (SDC), and lists every net
# that drives a register clock pin with a rise slew over LIMIT ps (default
# 60), with its driver, the driver's cell, its pin count and its worst slew.
# Registers are the flip-flops; the clock pins of clock gates are left out.
# A database with no register clock pin stops the session.

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_query.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 60.0}]
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
read_tree_constraints $::env(SDC) extracted

set over [dict create]
set pins 0
set total 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF"} { continue }
    incr pins
    if {$slew <= $limit} { continue }
    incr total
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} { set driver $net_pin }
    }
    set cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set key [list [get_full_name $net] [expr {$driver eq "" ? "-" : [get_full_name $driver]}] $cell \
        [llength [get_pins -of_objects $net]]]
    if {![dict exists $over $key] || $slew > [dict get $over $key]} { dict set over $key $slew }
}
if {!$pins} { error "clock_slew: no register clock pin has a slew" }
puts [format "clock_slew: %d of %d register clock pins over %.0f ps" $total $pins $limit]
dict for {key slew} $over {
    lassign $key net driver cell count
    puts [format "clock_slew: %6.1f ps  %-28s %-24s %4d pins  %s" $slew $cell $net $count $driver]
}
