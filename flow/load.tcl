# ==============================================================================
# load.tcl                 Kit views for every layout stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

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
# Timing views at the slow corner
# ------------------------------------------------------------------------------

set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x256.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
