# ==============================================================================
# final.tcl                Filler cells on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set out_prefix $::env(OUT_PREFIX)
read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap cells after routing could break spacing to the wires, so the rows get
# plain fillers.
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $out_prefix.odb
write_def $out_prefix.def
write_verilog $out_prefix.v
