# Hold repair options of laypnr, sourced by the clock-tree step, by global
# routing's hook and by the electrical ECO

# Only the ends under the margin are padded. By default the repair also keeps
# slack in hand at ends that already meet it, which on one layout took 1,567
# buffers for 33 ends and crowded them beyond the legalizer's reach; with
# -hold_missed_only the same ends took 34. The repairs ahead of routing kept
# slack in hand too: on the final layout of release 3.0 the two delay cells
# that global routing put on the pad net of vin_next[3] gave its rising-edge
# capture flop 1.47 ns of hold at the slow corner, where the path has 0.24 ns
# without them on the global route and 0.23 ns on sign-off's parasitics.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# The electrical ECO's repair: cells stay where they stand, as the stage
# legalizes only what the repair adds or resizes.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options] \
        -skip_cell_moves -skip_size_down -skip_pin_swap -skip_remap
}
