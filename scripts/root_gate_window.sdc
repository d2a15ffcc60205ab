# ==============================================================================
# root_gate_window.sdc     Constraints of scripts/root_gate_window.tcl
# ==============================================================================

# The func constraints bound scan_mode like a reset and leave its hold check
# out, so the window script times the pin on ck_core alone: scan_mode launched
# at a ck_core rising edge at the pins, no uncertainty, and the func
# constraints' derates.
create_clock -name ck_core -period 941.2 [get_ports ck_core]
set_input_delay 0.0 -clock ck_core [get_ports scan_mode]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
