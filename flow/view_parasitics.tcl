# ==============================================================================
# view_parasitics.tcl      Parasitics of the final database as SPEF
# ==============================================================================

source [file join [file dirname [info script]] view_setup.tcl]

set spef $::env(SPEF)
file delete $spef

# A placed database has no wires, so its SPEF is the placement estimate.
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}

if {![file exists $spef]} { error "no SPEF written to $spef" }
