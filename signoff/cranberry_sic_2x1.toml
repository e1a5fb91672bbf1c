include = ["signoff/cranberry_sic_2x1.limits.toml", "signoff/cranberry_sic.common.toml", "signoff/cranberry_sic.modes.toml"]
name = "cranberry_sic_2x1"
design = "design.json"
patience = 3

# The 2:1 derivative at 1.125 GHz, laid out from the RTL in build/2x1 (make GRADE=2x1). Its slot is its own,
# so no earlier layout fixes its ports, pins or outline.
