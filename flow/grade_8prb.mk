# Eight-PRB derivative at 1.125 GHz, in release 1.2's slot

export CLK_PERIOD = 889

# design
# The RTL takes the eight-slot depth from the defines of its own design description.
DESIGN_JSON = design_8prb.json

# coefficient buffers of 128 words
export COEF_BUFFER = fakeregfile_128x64
# Its pins stand 0.024 um from its supply strips, and where an M5 track runs over the pin column the router
# enters them from M5, where neighbours short: M5 is closed over each pin column until the final stage.
export PIN_COLUMN_LAYER = M5
# Its lowest VSS and VDD strips lie 0.048 and 0.432 um lower in the file than the 64-word file's, and the
# grid's M5 straps over them begin at these strips. Release 1.2's straps began at 1.152 um (VSS) and
# 1.920 um (VDD), and the slot's room on M5 reaches up to them in places, so the files stand at 1.536 um,
# where the VDD straps begin as release 1.2's did and the VSS straps higher.
export COEF_BUFFER_MIN_Y = 1.536

# threshold recovery
# At the grade's 30 ps the first sign-off's leakage at SS was 0.2611 mW, over the grade's 0.26 mW even with
# the added registers' 0.7 uW, with 2,008 SLVT cells on paths of 20 to 35 ps, while sign-off's setup slack
# was 31.3 ps, 6.7 ps above the flow's. So the derivative keeps 20 ps.
export ROUTE_THRESHOLD_MARGIN = 20

# bounds of the cells that serve the function, and the spare cells' budget (2% of the area bound)
MAX_CELL_AREA_UM2 = 6440
MAX_SPARE_AREA_UM2 = 128.8
MAX_LOGIC_POWER_MW = 16.6
MAX_LEAKAGE_SS_MW = 0.26
MAX_HOLD_CELLS = 1200
MAX_IR_DROP_PCT = 2.0
