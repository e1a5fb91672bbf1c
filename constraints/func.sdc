# Cranberry-SIC functional mode (ps, fF)

# core clock
# The period is the speed grade's, from CLK_PERIOD: 889 ps at 1.125 GHz, 800 ps at 1.25 GHz.
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins
# Scan is off. scan_en = 0 keeps every flop on its D input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_mode = 0 keeps both reset synchronizers in the path and holds scan_in and scan_out at 0, so the
# scan ports need no budget in this mode.
set_case_analysis 0 [get_ports scan_mode]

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

# north edge, sample and coefficient streams
set north_inputs [get_ports {s_smp_tdata[*] s_smp_tvalid s_smp_tlast s_coef_tdata[*] s_coef_tvalid s_coef_tlast}]
set north_outputs [get_ports {s_smp_tready s_coef_tready}]
set_input_delay {*}$core_edge -max 355 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max 355 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# south edge, symbol stream
set south_inputs [get_ports m_sym_tready]
set south_outputs [get_ports {m_sym_tdata[*] m_sym_tuser[*] m_sym_tvalid m_sym_tlast}]
set_input_delay {*}$core_edge -max 340 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 340 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# west edge, APB and interrupt
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# resets
# rst_n is asynchronous to clk and is read only by the first flop of its reset synchronizer here, so we
# bound that wire to one core period instead of giving the port a budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock, and the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to pclk and goes only to its own reset synchronizer, bounded to one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# No hold relation either, as for rst_n.
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous. Every crossing is a request or acknowledge through a two-flop synchronizer,
# or data held stable while its request crosses. The core samples the held APB fields two or more core
# cycles after the request starts to cross, and the APB side takes the read data only after the
# acknowledge has passed its synchronizer. One core period bounds these wires with margin.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Between asynchronous clocks there is no hold relation, and the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# reduction and broadcast network
set network_cells [get_cells {u_reduce_tree.* u_symbol_broadcast.*}]
# The lane sums converge on the reduction tree in the middle of the strip, and the regenerated symbol fans
# back out to every lane. These paths cross the strip, so they are reported as their own group.
group_path -name network -from $network_cells
# Paths into the tree and the broadcast registers join the same group.
group_path -name network -to $network_cells
