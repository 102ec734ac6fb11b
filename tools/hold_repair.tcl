# Hold repair options of laypnr, sourced by the clock-tree step, by global
# routing's hook and by the electrical ECO

# Only the ends under the margin are padded. By default the repair also keeps
# slack in hand at ends that already meet it, which crowds new cells beyond
# the ECO's legalizer reach and puts delay cells on paths that need none, such
# as the DDR input pads' nets, which switch with the streams' data in every
# mode, idle included.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# The electrical ECO's repair: cells stay where they stand, as the stage
# legalizes only what the repair adds or resizes.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options] \
        -skip_cell_moves -skip_size_down -skip_pin_swap -skip_remap
}
