# ==============================================================================
# view_sdc.tcl             Constraints of one mode as the timer holds them
# ==============================================================================

source [file join [file dirname [info script]] view_setup.tcl]

# The parasitics come first, so that the port delays refer to the register
# nearest the mean arrival of the routed tree.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {$clock_tree} { set_propagated_clock [all_clocks] }

write_sdc $::env(OUTPUT)
