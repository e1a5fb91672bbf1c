# 2:1 derivative at 1.125 GHz, laid out from the RTL for a slot of its own

export CLK_PERIOD = 889

# floorplan
# No released abstract sets the die or the pins: the core is sized from the netlist (specification,
# section 2:1 derivative).
export RELEASED_ABSTRACT =
export SLOT_OBSTRUCTIONS =
export CORE_ASPECT = 2
export NORTH_PIN_SPAN = 56
export SOUTH_PIN_SPAN = 40

# spare cells
# Placement leaves parts of the north band empty, and the repairs after the sites are chosen put buffers
# of long nets there, such as a scan chain's end on its way to the west pins. So the core clock's
# clusters cover the whole free core.
export SPARE_COVER_CORE = clk

# bounds of the cells that serve the function, and the spare cells' budget (2% of the area bound)
MAX_CELL_AREA_UM2 = 6440
MAX_SPARE_AREA_UM2 = 128.8
MAX_LOGIC_POWER_MW = 16.6
MAX_LEAKAGE_SS_MW = 0.26
MAX_HOLD_CELLS = 1200
MAX_IR_DROP_PCT = 2.0
