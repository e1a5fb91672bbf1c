# Speed grade 1.25 GHz: version 2 implemented again for an 800 ps clock, in release 1.2's slot

export CLK_PERIOD = 800
BUILD = build/1g25
VIEWS = views/1g25
IMPLEMENTATION = full

# outline and signal pins
# The grade drops into the same slot as release 1.2, so its die and signal pins are taken from release
# 1.2's abstract, which the SoC already routes against. The supply pins follow from the same grid settings.
export FLOORPLAN_ABSTRACT = views/cranberry_sic.lef

# sign-off variant
SIGNOFF_NAME = cranberry_sic-1g25
SIGNOFF_DEFINES = -D grade=-1g25 -D build=$(BUILD) -D clk_period=$(CLK_PERIOD) -D views=$(VIEWS) \
    -D frozen_start=build/pnr/6_final.def -D 'frozen_reason=speed grade of release 1.2 for the same slot'

# layout pictures
IMAGE_DIR = doc/images/1g25
