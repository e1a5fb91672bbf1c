# Modes of the eight-PRB derivative, whose 128-word coefficient buffers take the constraints' SRAM derate

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "$clk_period", COEF_BUFFER = "fakeregfile_128x64" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "$clk_period", COEF_BUFFER = "fakeregfile_128x64" }
