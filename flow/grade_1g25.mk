# Speed grade 1.25 GHz: version 2 implemented again for an 800 ps clock, in release 1.2's slot

export CLK_PERIOD = 800

# outline and signal pins
# The grade drops into the same slot as release 1.2, so its die and signal pins are taken from release
# 1.2's abstract, which the SoC already routes against. The supply pins follow from the same grid settings.
export FLOORPLAN_ABSTRACT = views/cranberry_sic.lef
