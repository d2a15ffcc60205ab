# ==============================================================================
# timing_views.tcl         Kit views, layout and constraints at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : min($thread_count, 4)}]

set corner   $::env(CORNER)
set def_file $::env(DEF)
set sdc_file $::env(SDC)
foreach path [list $def_file $sdc_file] {
    if {![file readable $path]} { error "cannot read $path" }
}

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

# The SRAMs have a typical view only, which the SDC derates.
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        if {![llength $files]} { error "no $group $vt Liberty at corner $corner" }
        read_liberty [lindex [lsort $files] 0]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A given SPEF is read. Otherwise a routed layout is extracted and a placed one
# estimated, with clock wires on M5 as the clock tree was built. The estimate
# skips ideal clock nets, so the clocks are propagated first.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "read from $spef_file"
} elseif {$routed} {
    # The extraction reaches the timer only through a SPEF file.
    close [file tempfile extracted /tmp/extracted.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# A session whose parasitics missed most nets would still time, on pin loads
# alone, so it stops here instead.
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated > 0.01 * $net_count} {
    error "parasitics $parasitics leave $unannotated of $net_count drivers unannotated"
}
puts "Parasitics: $parasitics, $unannotated drivers unannotated"
