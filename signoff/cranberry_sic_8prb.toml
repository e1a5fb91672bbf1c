include = ["signoff/cranberry_sic_8prb.limits.toml", "signoff/cranberry_sic.common.toml", "signoff/cranberry_sic_8prb.modes.toml"]
name = "cranberry_sic_8prb"
design = "design_8prb.json"
patience = 3

# The eight-PRB derivative at 1.125 GHz: version 3 with coefficient buffers of 128 words, which hold eight
# PRBs ahead (the define CRANBERRY_SIC_EIGHT_PRB in design_8prb.json, for the RTL and the bench), laid out
# from the RTL in build/8prb (make GRADE=8prb) for release 1.2's slot.

# It drops into release 1.2's slot where the 1.125 GHz grade stands, and the SoC routes against that
# release's abstract. Ports, pin shapes, pin order and outline stay those of release 1.2's final layout,
# read from its boundary view (make boundary).
[frozen]
start = "views/release_1_2/cranberry_sic_boundary.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "eight-PRB derivative laid out again for release 1.2's slot"

# faults in the slot counters, s_coef_tready and the ID depth code of the eight-PRB derivative
[[fault]]
patch = "tests/faults/slot_two_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_read_wrap_at_7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_ring_of_7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tready_below_7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tready_at_8.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_ready_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/allocated_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_depth_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_depth_low_bits.patch"
fails = "bench"
