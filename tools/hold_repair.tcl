# Hold repair of the electrical ECO (laypnr)

# Only the ends under the margin are padded. By default the repair also keeps
# slack in hand at ends that already meet it, which on one layout took 1,567
# buffers for 33 ends and crowded them beyond the legalizer's reach; with
# -hold_missed_only the same ends took 34. Cells stay where they stand, as
# the stage legalizes only what the repair adds or resizes.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only \
        -skip_cell_moves -skip_size_down -skip_pin_swap -skip_remap
}
