name,figure,value
cranberry_sic,bench_stream_end_ns,62598.3
cranberry_sic,bench_stream_start_ns,15811.8
cranberry_sic,bench_symbol_cycles,17472
cranberry_sic,cell_area_headroom_um2,117.587
cranberry_sic,cell_area_um2,6451.21
cranberry_sic,core_area_um2,24891.9
cranberry_sic,die_area_um2,29300
cranberry_sic,excepted_endpoints,6566
cranberry_sic,exceptions,18
cranberry_sic,hold_slack_ns,0.007031
cranberry_sic,ir_drop_headroom_pct,0.644143
cranberry_sic,logic_power_headroom_mw,0.589017
cranberry_sic,max_delays_ns,10.889
cranberry_sic,period_ns,0.889
cranberry_sic,power_mw,69.4736
cranberry_sic,setup_slack_ns,0.033641
cranberry_sic,synth_cells,33666
cranberry_sic,timed_endpoints,36011
cranberry_sic,wire_length_um,280318
cranberry_sic-1g25,bench_stream_end_ns,62598.3
cranberry_sic-1g25,bench_stream_start_ns,15811.8
cranberry_sic-1g25,bench_symbol_cycles,17472
cranberry_sic-1g25,cell_area_headroom_um2,695.81
cranberry_sic-1g25,cell_area_um2,6403.39
cranberry_sic-1g25,core_area_um2,24891.9
cranberry_sic-1g25,die_area_um2,29300
cranberry_sic-1g25,excepted_endpoints,6566
cranberry_sic-1g25,exceptions,18
cranberry_sic-1g25,hold_slack_ns,0.007884
cranberry_sic-1g25,ir_drop_headroom_pct,0.422143
cranberry_sic-1g25,logic_power_headroom_mw,2.77518
cranberry_sic-1g25,max_delays_ns,10.8
cranberry_sic-1g25,period_ns,0.8
cranberry_sic-1g25,power_mw,74.733
cranberry_sic-1g25,setup_slack_ns,0.027195
cranberry_sic-1g25,synth_cells,32476
cranberry_sic-1g25,timed_endpoints,36011
cranberry_sic-1g25,wire_length_um,276169
cranberry_sic_2x1,bench_stream_end_ns,62598.3
cranberry_sic_2x1,bench_stream_start_ns,15811.8
cranberry_sic_2x1,bench_symbol_cycles,17472
cranberry_sic_2x1,cell_area_headroom_um2,227.112
cranberry_sic_2x1,cell_area_um2,6341.69
cranberry_sic_2x1,core_area_um2,27209.8
cranberry_sic_2x1,die_area_um2,27970.3
cranberry_sic_2x1,excepted_endpoints,6482
cranberry_sic_2x1,exceptions,19
cranberry_sic_2x1,hold_slack_ns,0.006874
cranberry_sic_2x1,ir_drop_headroom_pct,0.771143
cranberry_sic_2x1,logic_power_headroom_mw,0.81082
cranberry_sic_2x1,max_delays_ns,10.889
cranberry_sic_2x1,period_ns,0.889
cranberry_sic_2x1,power_mw,69.2489
cranberry_sic_2x1,setup_slack_ns,0.030939
cranberry_sic_2x1,synth_cells,32385
cranberry_sic_2x1,timed_endpoints,35692
cranberry_sic_2x1,wire_length_um,259575
cranberry_sic_8prb,bench_stream_end_ns,62598.3
cranberry_sic_8prb,bench_stream_start_ns,15811.8
cranberry_sic_8prb,bench_symbol_cycles,17472
cranberry_sic_8prb,cell_area_headroom_um2,150.261
cranberry_sic_8prb,cell_area_um2,6418.54
cranberry_sic_8prb,core_area_um2,24891.9
cranberry_sic_8prb,die_area_um2,29300
cranberry_sic_8prb,excepted_endpoints,6482
cranberry_sic_8prb,exceptions,19
cranberry_sic_8prb,hold_slack_ns,0.010165
cranberry_sic_8prb,ir_drop_headroom_pct,0.943571
cranberry_sic_8prb,logic_power_headroom_mw,0.789134
cranberry_sic_8prb,max_delays_ns,10.889
cranberry_sic_8prb,period_ns,0.889
cranberry_sic_8prb,power_mw,69.2688
cranberry_sic_8prb,setup_slack_ns,0.020625
cranberry_sic_8prb,synth_cells,32667
cranberry_sic_8prb,timed_endpoints,36372
cranberry_sic_8prb,wire_length_um,275542
cranberry_sic_metal,bench_stream_end_ns,62598.3
cranberry_sic_metal,bench_stream_start_ns,15811.8
cranberry_sic_metal,bench_symbol_cycles,17472
cranberry_sic_metal,cell_area_headroom_um2,117.587
cranberry_sic_metal,cell_area_um2,6451.21
cranberry_sic_metal,core_area_um2,24891.9
cranberry_sic_metal,die_area_um2,29300
cranberry_sic_metal,excepted_endpoints,6482
cranberry_sic_metal,exceptions,19
cranberry_sic_metal,hold_slack_ns,0.007306
cranberry_sic_metal,ir_drop_headroom_pct,0.644143
cranberry_sic_metal,logic_power_headroom_mw,0.586083
cranberry_sic_metal,max_delays_ns,10.889
cranberry_sic_metal,period_ns,0.889
cranberry_sic_metal,power_mw,69.4765
cranberry_sic_metal,setup_slack_ns,0.031445
cranberry_sic_metal,synth_cells,32385
cranberry_sic_metal,timed_endpoints,35688
cranberry_sic_metal,wire_length_um,281202
cranberry_sic_metal-1g25,bench_stream_end_ns,62598.3
cranberry_sic_metal-1g25,bench_stream_start_ns,15811.8
cranberry_sic_metal-1g25,bench_symbol_cycles,17472
cranberry_sic_metal-1g25,cell_area_headroom_um2,695.81
cranberry_sic_metal-1g25,cell_area_um2,6403.39
cranberry_sic_metal-1g25,core_area_um2,24891.9
cranberry_sic_metal-1g25,die_area_um2,29300
cranberry_sic_metal-1g25,excepted_endpoints,6482
cranberry_sic_metal-1g25,exceptions,19
cranberry_sic_metal-1g25,hold_slack_ns,0.007372
cranberry_sic_metal-1g25,ir_drop_headroom_pct,0.422143
cranberry_sic_metal-1g25,logic_power_headroom_mw,2.77254
cranberry_sic_metal-1g25,max_delays_ns,10.8
cranberry_sic_metal-1g25,period_ns,0.8
cranberry_sic_metal-1g25,power_mw,74.7356
cranberry_sic_metal-1g25,setup_slack_ns,0.019963
cranberry_sic_metal-1g25,synth_cells,32492
cranberry_sic_metal-1g25,timed_endpoints,35688
cranberry_sic_metal-1g25,wire_length_um,276938
