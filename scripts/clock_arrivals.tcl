# ==============================================================================
# clock_arrivals.tcl       Clock arrival at every register, crossing pairs
# ==============================================================================

source [file join [file dirname [info script]] timing_views.tcl]

set mode $::env(MODE)
set out  [open $::env(OUT) w]

# The case analysis on scan_mode is lifted in shift mode, because the timer
# passes no rising edge through an ICG whose SE is held at 1. ck_core stays
# at 0, and the root mux still selects scan_clk alone.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
}

proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
            if {[string is double -strict $late]} { lappend found [list $clock $early $late] }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set domain [dict create]
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set inst   [$pin instance]
    set master [get_property $inst ref_name]
    set kind   [expr {[string match fakeram* $master] ? "macro" : "register"}]
    set arrivals [rise_arrival $pin]
    if {![llength $arrivals]} {
        puts $out [join [list sink $name $master $kind - - -] "\t"]
        continue
    }
    foreach arrival $arrivals {
        lassign $arrival clock early late
        puts $out [join [list sink $name $master $kind $clock $early $late] "\t"]
        dict set domain [get_full_name $inst] $clock
        dict set clock_pin [get_full_name $inst] $name
    }
}

# ------------------------------------------------------------------------------
# Crossing pairs
# ------------------------------------------------------------------------------

# Pairs come from the timing graph with case analysis applied: the fan-in of
# every divided register's inputs and the fan-out of its outputs, each kept
# where the register at the other end is on ck_core.
proc register_of {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    get_full_name $inst
}

if {$mode eq "func" && [info exists ::env(PAIRS)] && $::env(PAIRS)} {
    set pairs [dict create]
    dict for {register clock} $domain {
        if {$clock eq "ck_core"} continue
        set inst [get_cells $register]
        set inputs {}
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_full_name $pin] ne [dict get $clock_pin $register]} { lappend inputs $pin }
        }
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
            set other [register_of $start]
            if {$other ne "" && [dict exists $domain $other] && [dict get $domain $other] eq "ck_core"} {
                dict set pairs [list $other $register] 1
            }
        }
        foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
            set other [register_of $end]
            if {$other ne "" && [dict exists $domain $other] && [dict get $domain $other] eq "ck_core"} {
                dict set pairs [list $register $other] 1
            }
        }
    }
    foreach pair [dict keys $pairs] {
        puts $out [join [list pair {*}$pair] "\t"]
    }

    # The worst path that the timer finds to each endpoint between the
    # domains must join a listed pair, or the adjacency above has missed
    # paths. Paths from or to ports (the scan ports in this mode) are only
    # counted.
    foreach {from to} {ck_core ck_tsv ck_tsv ck_core ck_core ck_mgt ck_mgt ck_core} {
        set ends 0
        set ports 0
        set missed 0
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set start [register_of [get_property $path startpoint]]
            set register [register_of [get_property $path endpoint]]
            if {$start eq "" || $register eq ""} {
                incr ports
                continue
            }
            incr ends
            if {![dict exists $pairs [list $start $register]]} {
                incr missed
                puts $out [join [list missed $from $to "$start to $register"] "\t"]
            }
        }
        puts $out [join [list endpoints $from $to $ends $missed $ports] "\t"]
    }
}

close $out
puts "clock_arrivals: done"
