# ==============================================================================
# report.tcl               Timing and clock figures of a saved stage
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set label $::env(LABEL)
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(PARASITICS) eq "extracted"} { set_extraction_rules_file $platform/rcx_patterns.rules }
read_tree_constraints $::env(SDC) $::env(PARASITICS)

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

foreach scene [scene_names] {
    report_clock_skew -scenes $scene -digits 1
    report_clock_skew -scenes $scene -hold -digits 1
}
report_clock_figures $label
