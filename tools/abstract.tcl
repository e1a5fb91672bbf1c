# Abstract LEF of the block from the final layout (STAGE_IN to ABSTRACT_LEF), before
# scripts/abstract_lef.py closes it for the SoC

read_db $::env(STAGE_IN)

# The layout tool keeps the real shapes in a band this wide along the outline and closes the rest.
write_abstract_lef -edge_detail $::env(ABSTRACT_BAND) $::env(ABSTRACT_LEF)
