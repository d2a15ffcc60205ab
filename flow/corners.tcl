# ==============================================================================
# corners.tcl              Kit views at the corners of a session
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_closure.tcl]
source [file join [file dirname [info script]] .. tools repair_options.tcl]
set_thread_count $thread_count

# The corners come from the caller, the slow one first.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} { define_corners {*}$corners }

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The SRAMs have one typical view, which serves every corner.
set nldm $platform/lib/NLDM
foreach session_corner $corners {
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libraries [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${session_corner}_nldm_2*.lib.gz]] 0]
        }
        lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_${session_corner}_nldm_220123.lib
    }
    lappend libraries $nldm/fakeram7_128x64.lib $nldm/fakeram7_64x256.lib
    foreach library $libraries {
        if {[llength $corners] > 1} {
            read_liberty -corner $session_corner $library
        } else {
            read_liberty $library
        }
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

proc estimate_wires {parasitics} {
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global    { estimate_parasitics -global_routing }
        extracted { extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules }
    }
}

# Port delays count from the mean register arrival once the tree stands. The
# constraints are read on estimated wires, as sign-off reads them on its
# extraction, and the wires are estimated again for the loads they set.
proc read_tree_constraints {sdc parasitics} {
    set ::clock_tree_built 1
    estimate_wires $parasitics
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_wires $parasitics
}
