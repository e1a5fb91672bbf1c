# Cranberry-SIC eight-PRB derivative sign-off limits, from the specification's targets: the same block, clock
# and slot, with coefficient buffers of 128 words that hold eight PRBs ahead.
kind = "block"
kit = "asap7"

# planned size, as a ceiling: twice the estimate of about 37,000 cells from the first synthesis
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted in the IR-drop analysis (estimates)
[power]
# the 128-word coefficient buffer keeps the 1 mW estimate of the 64-word one: the two register files'
# Liberty views give the same clock-pin energy and leakage
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# north edge: sample and coefficient streams
[[timing.port]]
name = ["s_smp_*", "s_coef_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# south edge: symbol stream
[[timing.port]]
name = ["m_sym_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# west edge: APB and interrupt
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput: cycles for one symbol's segment, against the 40,178 of a 30 kHz symbol at 1.125 GHz
[[goal]]
figure = "bench_symbol_cycles"
max = 40178

# release 1.2's slot: 339.12 x 86.40 um, a 4:1 core raised to the upright stream buffers' height
[[goal]]
figure = "die_area_um2"
max = 29300
