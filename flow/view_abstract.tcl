# ==============================================================================
# view_abstract.tcl        LEF abstract and netlist of the final database
# ==============================================================================

source [file join [file dirname [info script]] view_setup.tcl]

# Every layer that the block uses is blocked over its whole area, so the top
# routes across it on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

write_verilog $::env(NETLIST)
