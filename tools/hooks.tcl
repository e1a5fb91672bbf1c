# laypnr's own options for the flow's procedures (LAYOUT_HOOKS)

# Hold repair pads only the ends that miss the margin. By default laypnr also pads ends that meet it
# narrowly, which took a delay cell for each of a few hundred ends already at the margin.
proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::env(HOLD_DELAY_CELLS)
}
