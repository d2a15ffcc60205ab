# ==============================================================================
# view_setup.tcl           Kit at one corner and the final database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set view_corner $::env(CORNER)
set database    $::env(DATABASE)
if {![file readable $database]} { error "cannot read $database" }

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

# Only this corner is loaded. With several, a generated clock takes the slow
# corner's latency at every corner and the fast model gets the slow
# clock-to-output. The SRAMs have one typical view, which the SDC derates.
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set files [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_2*.lib.gz]]
        if {![llength $files]} { error "no $group $vt Liberty at $view_corner" }
        read_liberty [lindex $files 0]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set routed 0
set clock_tree 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[$net getSigType] eq "CLOCK"} { set clock_tree 1 }
}
puts "Views: $database at $view_corner, routed $routed, clock tree $clock_tree"

# Port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built $clock_tree
