# Speed grade 1.25 GHz

export CLK_PERIOD = 800

# bounds of the cells that serve the function, and the spare cells' budget (2% of the area bound)
# The drop is held to 1.90%, so that the SRAM estimates scaled to 1.25 GHz stay within 2% (specification,
# section Speed grade 1.25 GHz).
MAX_CELL_AREA_UM2 = 6960
MAX_SPARE_AREA_UM2 = 139.2
MAX_LOGIC_POWER_MW = 20.0
MAX_LEAKAGE_SS_MW = 0.77
MAX_HOLD_CELLS = 1500
MAX_IR_DROP_PCT = 1.90
