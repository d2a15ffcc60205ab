# ==============================================================================
# scan_restitch.tcl        Scan chains reordered by clock leaf
# ==============================================================================

# The chains of the placement stage keep their registers, ports and first and
# last register. Between those, the registers of one leaf net follow each
# other, and the leaves are entered nearest first, so that few hops carry the
# skew between two leaves into the shift mode hold repair.

set block [ord::get_db_block]

proc scan_register {iterm} {
    expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# The scan input pin that a net reaches through buffers and inverter pairs,
# such as the port buffers and those that placement repair put on wide nets.
# Repair keeps the logic, so the pin must lie behind an even number of
# inverters.
proc next_scan_input {net} {
    set found {}
    set frontier [list $net 0]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach {net odd} $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[scan_register $iterm]} {
                    if {$odd} { error "Scan: [[$iterm getInst] getName] takes its scan input inverted" }
                    lappend found $iterm
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output [expr {[regexp {^(INV|CKINV)} $master] ? !$odd : $odd}] }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] > 1} { error "Scan: net [$net getName] reaches [llength $found] scan inputs" }
    expr {[llength $found] ? [lindex $found 0] : "NULL"}
}

# Whether a net reaches a port through buffers and inverters
proc reaches_port {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
            }
        }
        set frontier $next
    }
    return 0
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set iterm [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$iterm eq "NULL"} { error "Scan: scan_in\[$chain\] reaches no scan register" }
    set members {}
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {[llength $members] > 2 * $max_chain_length} { error "Scan: chain $chain does not end" }
        lappend members $inst
        set iterm [next_scan_input [[$inst findITerm QN] getNet]]
    }
    if {![reaches_port [[[lindex $members end] findITerm QN] getNet] "scan_out\[$chain\]"]} {
        error "Scan: chain $chain does not end at scan_out\[$chain\]"
    }
    dict set chains $chain $members
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

set hops_before 0
set old_nets {}
set hops_after 0
dict for {chain members} $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set middle [lrange $members 1 end-1]

    set leaves {}
    foreach inst $middle {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set previous $first
    foreach inst [lrange $members 1 end] {
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_before }
        set previous $inst
    }

    # The leaf of the first register is finished first, the leaf of the last
    # one is left for the end, and each other leaf is entered at the register
    # nearest the present one and walked nearest first.
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf  [[[$last findITerm CLK] getNet] getName]
    set ordered [list $first]
    set here [location_of $first]
    set current $first_leaf
    while {[dict size $leaves]} {
        if {![dict exists $leaves $current]} {
            set current ""
            set best ""
            dict for {leaf insts} $leaves {
                if {$leaf eq $last_leaf && [dict size $leaves] > 1} continue
                foreach inst $insts {
                    set length [distance $here [location_of $inst]]
                    if {$best eq "" || $length < $best} { set best $length; set current $leaf }
                }
            }
        }
        set left [dict get $leaves $current]
        dict unset leaves $current
        while {[llength $left]} {
            set best ""
            set index 0
            foreach inst $left {
                set length [distance $here [location_of $inst]]
                if {$best eq "" || $length < $best} { set best $length; set pick $index }
                incr index
            }
            set inst [lindex $left $pick]
            set left [lreplace $left $pick $pick]
            lappend ordered $inst
            set here [location_of $inst]
        }
    }
    lappend ordered $last
    if {[llength $ordered] != [llength $members]} {
        error "Scan: chain $chain reordered to [llength $ordered] of [llength $members] registers"
    }

    # Each scan input moves onto the output net of its new predecessor; the
    # first and last registers keep their port nets.
    set previous $first
    foreach inst [lrange $ordered 1 end] {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$previous getName]_scan"]
            set frozen [$previous isDoNotTouch]
            $previous setDoNotTouch 0
            [$previous findITerm QN] connect $net
            $previous setDoNotTouch $frozen
        }
        dict set old_nets [[[$inst findITerm SI] getNet] getName] 1
        set frozen [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $net
        $inst setDoNotTouch $frozen
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_after }
        set previous $inst
    }
}

# A buffer that only fed a moved scan input goes, and so does a net left
# with no load.
set removed 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0
           && [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 0]] == 0} {
        set driver [$net getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$inst eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

puts "Scan: restitched [dict size $chains] chains by leaf, hops across leaves $hops_before before, $hops_after after, $removed buffers removed"
