# Abstract LEF of the block for the SoC, from the final layout (STAGE_IN to ABSTRACT_LEF)

read_db $::env(STAGE_IN)

# The layout tool keeps the real shapes in a band this wide along the outline and closes the rest.
set band 2
set raw $::env(ABSTRACT_LEF).raw
write_abstract_lef -edge_detail $band $raw

# Around each signal pin the band is kept free by the spacing of a wide shape on M4 and M5.
set clearance 0.072

# M8 carries the block's supply current, so the SoC gets no wire on it over the block. M9 shows only
# the supply pins, where the SoC's straps land, and is free between them.
exec python3 scripts/abstract_lef.py --band $band --clearance $clearance \
    --closed M1,M2,M3,M4,M5,M6,M7,M8 --pins-only M9 $raw $::env(ABSTRACT_LEF) >@ stdout 2>@ stderr
file delete $raw
