include = ["signoff/cranberry_sic.limits.toml", "signoff/cranberry_sic.common.toml", "signoff/cranberry_sic.modes.toml"]
name = "cranberry_sic$grade"
design = "design.json"
patience = 3

# The defaults are the 1.125 GHz grade's. The Makefile passes each grade's own with SIGNOFF_DEFINES
# (make GRADE=1g25 for the 1.25 GHz grade). A working run can point synth and final at another build:
# -D synth=build/x/synth -D final=build/x/pnr/6_final

# Both grades drop into release 1.2's slot, and the SoC routes against its abstract. Ports, pin shapes, pin
# order and outline stay those of release 1.2's final layout, read from its boundary view (make boundary).
[frozen]
start = "views/release_1_2/cranberry_sic_boundary.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "speed grade laid out again for release 1.2's slot"
