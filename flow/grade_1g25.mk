# Speed grade 1.25 GHz: version 2 implemented again for an 800 ps clock, in release 1.2's slot

export CLK_PERIOD = 800

# outline and signal pins
# The grade drops into the same slot as release 1.2, so its die and signal pins are taken from release
# 1.2's abstract, which the SoC already routes against. The supply pins follow from the same grid settings.
export FLOORPLAN_ABSTRACT = views/cranberry_sic.lef

# The grade's wires stay out of the room that release 1.2's abstract leaves the SoC's router on the pin
# layers, so that a SoC routed against that abstract fits this grade too.
export SLOT_OBSTRUCTIONS = $(PNR_DIR)/slot_obstructions.tcl
