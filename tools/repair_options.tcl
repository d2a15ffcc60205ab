# ==============================================================================
# repair_options.tcl       Router options of the repair steps
# ==============================================================================

# laypnr's setup repair on a placement or on global routes resizes every cell
# together, on met paths too, unless it is given -few_cells, which changes
# the cells of failing paths alone. On the global routes of attempt 3 such a
# sweep resized 5,238 cells at a WNS of +4.8 ps, and the hold repair after it
# put in 1,815 hold cells.
set setup_repair_options_routed {-few_cells}

# Its hold repair also pads ends that meet the hold margin, to keep some
# slack in hand beyond it, unless it is given -hold_missed_only. On the
# global routes of attempt 3 the last func repair found a hold WNS of
# +15.9 ps against a 14 ps margin and still put in 2,744 hold cells, which
# took the WNS to +19.3 ps.
set hold_repair_options {-hold_missed_only}
