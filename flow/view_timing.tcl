# ==============================================================================
# view_timing.tcl          Liberty model of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] view_setup.tcl]

set mode $::env(MODE)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The SDC comes without set_driving_cell. A port driver would be counted into
# every arc of the model, and the top adds its own.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {$clock_tree} { set_propagated_clock [all_clocks] }

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "Model: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $view_corner \
    [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_${mode}_${view_corner} -cell_name $design $::env(LIBERTY)
