# Cranberry-SIC scan shift mode (ps, fF)

# clocks
# The crossings keep the functional mode's bound of one core period, from CLK_PERIOD.
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# Shift mode. scan_en = 1 puts every flop on its SI input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# scan_mode = 1 passes both resets straight from their ports and opens the scan_in and scan_out gates.
set_case_analysis 1 [get_ports scan_mode]
# The test procedure holds the core reset asserted while the chains shift. Every flop takes its reset
# synchronously through its data input, which scan_en deselects, so the chains shift through it.
set_case_analysis 0 [get_ports rst_n]
# The test procedure holds the APB reset inactive while the chains shift.
set_case_analysis 1 [get_ports presetn]
# The kit's clock gate model takes its output from ENA alone, although SE opens the gate. With rst_n at 0
# the enables of the soft-table banks and the APB read hold are constant 0, and the analysis would stop
# their clocks, so every gate's enable is held at 1 as scan_en holds the gate open.
set_case_analysis 1 [get_pins *u_icg/ENA]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical timing view, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::env(COEF_BUFFER)]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::env(COEF_BUFFER)]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [get_ports *]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Chain 7 and the APB side shift on pclk, the rest on clk.
set core_inputs [get_ports {s_smp_tdata[*] s_smp_tvalid s_smp_tlast s_coef_tdata[*] s_coef_tvalid s_coef_tlast
    m_sym_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_smp_tready s_coef_tready m_sym_tdata[*] m_sym_tuser[*] m_sym_tvalid m_sym_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[7]}]
set_input_delay {*}$core_edge -max 4500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# clock crossings
# clk and pclk stay asynchronous in this mode, and the functional crossings keep the bound that they
# have in the functional mode. With rst_n at 0 the paths from pclk end at flops without a reset, such as
# the soft table's.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks, and no chain crosses between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
