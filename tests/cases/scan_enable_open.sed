# ==============================================================================
# scan_enable_open.sed     Netlist edit that the scan shift must fail
# ==============================================================================

# One register of a die port chain loses its scan enable, so it takes its
# functional input while the chain shifts. The chain still traces end to end.
/^ *SDFH[^ ]* \\u_die0\.wdata_q\[0\]\$_DFFE_PP_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
