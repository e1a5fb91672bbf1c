# Modes of the eight-PRB derivative
# The 128-word coefficient buffers take their derates from a file read after each mode's constraints.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/regfile_128x64.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/regfile_128x64.sdc"]
vars = { CLK_PERIOD = "$clk_period" }
