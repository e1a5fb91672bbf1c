# Modes of the layouts with 64-word coefficient buffers, whose derate the constraints take from COEF_BUFFER

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "$clk_period", COEF_BUFFER = "fakeregfile_64x64" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "$clk_period", COEF_BUFFER = "fakeregfile_64x64" }
