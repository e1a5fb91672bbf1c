include = ["signoff/cranberry_sic.limits.toml", "signoff/cranberry_sic.common.toml", "signoff/cranberry_sic.modes.toml"]
name = "cranberry_sic_metal$grade"
design = "design.json"
patience = 3

# The defaults are the 1.125 GHz grade's. The Makefile passes each grade's own with SIGNOFF_DEFINES
# (make METAL=1 GRADE=1g25 for the 1.25 GHz grade). A working run can point synth and final at another build:
# -D synth=build/x/synth -D final=build/x/pnr/6_final

# Release 1.4.1 is version 3 made in metal alone on release 1.4's base layers (make METAL=1). Its cells are
# release 1.4's, with the same places and sizes, fill and taps included, and its ports, pin shapes, pin order
# and outline are release 1.4's, which are release 1.2's slot.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "version 3 made in metal on release 1.4's base layers, rebuilt from that release's commit"
