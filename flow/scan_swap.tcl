# ==============================================================================
# scan_swap.tcl            Functional flops to their scan twins
# ==============================================================================

# Every scan flop of the kit (SDFH) has QN only, as the plain DFFHQN does, so
# the swap keeps each register's polarity. Synthesis bars the flops with Q.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} continue
    if {[string match ICG* $master_name]} continue

    set listed 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} { set listed 1 }
    }
    if {$listed} {
        lappend unscanned $name
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "Scan: $name is a $master_name, which has no scan twin and is not listed as unscanned"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "Scan: $swapped flops swapped to scan twins, [llength $unscanned] left unscanned"
foreach name [lsort $unscanned] { puts "Scan: unscanned $name" }
