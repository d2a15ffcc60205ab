# ==============================================================================
# scan_stitch.tcl          Scan chains by clock domain and place
# ==============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The domain of a clock pin: the divider gate above it, else ck_core.
proc clock_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return ck_core }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set name [$inst getName]
            if {[regexp {^u_die(\d)\..*u_tsv_gate\.u_cell$} $name -> group]} { return ck_tsv$group }
            if {[regexp {u_mgt_gate\.u_cell$} $name]} { return ck_mgt }
            error "Scan: clock gate $name belongs to no known domain"
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return ck_core }
        set net [[$inst findITerm A] getNet]
    }
    error "Scan: clock net [$net getName] has no source within 32 stages"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Registers by domain
# ------------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_domain [[$inst findITerm CLK] getNet]] $inst
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

set chains {}
set needed 0
dict for {domain registers} $domains {
    set count [expr {int(ceil([llength $registers] / double($max_chain_length)))}]
    dict set chains $domain $count
    incr needed $count
    puts [format "Scan: domain %-8s %5d registers, at least %d chains" $domain [llength $registers] $count]
}
if {$needed > $chain_count} {
    error "Scan: $needed chains of at most $max_chain_length registers are needed, the design has $chain_count scan inputs"
}

# Spare scan ports go to the domain with the longest chains.
for {} {$needed < $chain_count} {incr needed} {
    set longest ""
    set length 0
    dict for {domain registers} $domains {
        set each [expr {[llength $registers] / double([dict get $chains $domain])}]
        if {$each > $length} { set longest $domain; set length $each }
    }
    dict incr chains $longest
}

# ------------------------------------------------------------------------------
# Order and stitch
# ------------------------------------------------------------------------------

# Each domain is cut into vertical stripes, one a chain, and each stripe is
# walked in rows of 5.4 um, turning at every row.
set band [expr {5.4 * [$block getDbUnitsPerMicron]}]
set chain 0
set report {}
foreach domain [lsort [dict keys $domains]] {
    set registers [dict get $domains $domain]
    set stripes [dict get $chains $domain]
    set by_x [lsort -integer -index 1 [lmap inst $registers { list $inst [lindex [$inst getLocation] 0] }]]
    set size [expr {int(ceil([llength $by_x] / double($stripes)))}]

    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        set keyed {}
        foreach entry $members {
            lassign [[lindex $entry 0] getLocation] x y
            set row [expr {int($y / $band)}]
            lappend keyed [list [lindex $entry 0] $row [expr {$row % 2 ? -$x : $x}]]
        }
        set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

        # The last register must not drive a port already, since it takes scan_out.
        for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
            if {[llength [[output_net [lindex $ordered $index]] getBTerms]] == 0} break
        }
        if {$index < 0} { error "Scan: every register of chain $chain drives a port" }
        set last [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
        lappend ordered $last

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }

        # scan_out is tied low in the RTL: drop the tie and take the last register.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isOutputSignal }] 1]
            if {[llength $loads] == 0} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $previous

        lappend report [list $chain $domain [llength $ordered]]
        incr chain
    }
}

puts "Scan: $chain_count chains"
foreach entry $report {
    lassign $entry index domain length
    puts [format "Scan: chain %2d  %-8s %4d registers" $index $domain $length]
}
