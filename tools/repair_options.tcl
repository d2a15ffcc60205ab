# ==============================================================================
# repair_options.tcl       Router options of the repair steps
# ==============================================================================

# laypnr's setup repair on a placement or on global routes resizes every cell
# together, on met paths too, unless it is given -few_cells, which changes
# the cells of failing paths alone. On the global routes of attempt 3 such a
# sweep resized 5,238 cells at a WNS of +4.8 ps, and the hold repair after it
# put in 1,815 hold cells.
set setup_repair_options_routed {-few_cells}
