# ==============================================================================
# picture.tcl              Layout picture from a DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

save_image -width 1600 $::env(IMAGE)
