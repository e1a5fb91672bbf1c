# Cranberry-SIC eight-PRB derivative, 128-word coefficient buffers (ps), read after each mode's constraints

# The register file has only a typical timing view, so it takes 10% instead of 5%, as the 64-word file does.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
