# Speed grade 1.25 GHz: version 2 implemented again for an 800 ps clock, in release 1.2's slot

export CLK_PERIOD = 800

# outline and signal pins
# The grade drops into the same slot as release 1.2, so its die and signal pins are taken from release
# 1.2's abstract, which the SoC already routes against. The supply pins follow from the same grid settings.
export FLOORPLAN_ABSTRACT = views/cranberry_sic.lef

# The grade's wires stay out of the room that release 1.2's abstract leaves the SoC's router on the pin
# layers, so that a SoC routed against that abstract fits this grade too.
export SLOT_OBSTRUCTIONS = $(PNR_DIR)/slot_obstructions.tcl

# power grid
# At 1.25 GHz the coefficient buffers' models' clock power gives the block's worst drop (1.97% on VDD in
# the first layout, against the 1.90% that the grade keeps). The core's M7 straps come at half release
# 1.2's pitch, so that each buffer has M7 straps of both nets over it. A grid of the buffers' own with
# M6 and M7 straps made it worse (2.29%): it cut the core's M6 straps at each buffer.
export M7_PITCH = 5.4

# SRAM clock lead
# With the 35 ps of release 1.2, lane 3's coefficient buffer came out 53.6 ps ahead of the registers'
# mean at SS (its depth gave 51 ps, the nearest to the aim), which with the latest register put the
# skew along the strip at 80.0 ps against 80. The grade aims at 25 ps and repairs the SRAM inputs'
# hold with a few more delay cells.
export CLOCK_MACRO_LEAD = 25
