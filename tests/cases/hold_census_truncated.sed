# ==============================================================================
# hold_census_truncated.sed   Netlist cut that the hold census must fail
# ==============================================================================

# The netlist ends at its first hold buffer, as a write cut short would leave
# it, so it has no endmodule.
/^ *[A-Za-z0-9_]* hold[0-9]* (/,$d
