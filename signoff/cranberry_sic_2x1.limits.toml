# Cranberry-SIC 2:1 derivative sign-off limits, from the specification's targets: the same block and clock in a 2:1 slot.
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
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.0 }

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

# outline of the 2:1 slot: a core twice as wide as tall at the specification's starting utilization of
# 46% +- 1 of about 12,520 um2 of cells and SRAMs at floorplan (233.3 x 116.6 um at 46%, 235.9 x 117.9 um
# at 45%), with the 1.08 um core margin of the 4:1 block on each side
[[goal]]
figure = "die_area_um2"
max = 28600
