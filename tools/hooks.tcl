# laypnr's own options for the flow's procedures (LAYOUT_HOOKS)

# Hold repair pads only the ends that miss the margin. By default laypnr also pads ends that meet it
# narrowly, which took a delay cell for each of a few hundred ends already at the margin.
set ::hold_repair_options {-hold_missed_only}
