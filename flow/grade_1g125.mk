# Speed grade 1.125 GHz

export CLK_PERIOD = 889

# bounds of the cells that serve the function, and the spare cells' budget (2% of the area bound)
MAX_CELL_AREA_UM2 = 6440
MAX_SPARE_AREA_UM2 = 128.8
MAX_LOGIC_POWER_MW = 16.6
MAX_LEAKAGE_SS_MW = 0.26
MAX_HOLD_CELLS = 1200
MAX_IR_DROP_PCT = 2.0
