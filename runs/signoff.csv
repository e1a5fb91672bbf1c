name,figure,value
cranberry_sic,bench_stream_end_ns,62598.3
cranberry_sic,bench_stream_start_ns,15811.8
cranberry_sic,bench_symbol_cycles,17472
cranberry_sic,cell_area_headroom_um2,114.846
cranberry_sic,cell_area_um2,6325.15
cranberry_sic,core_area_um2,24891.9
cranberry_sic,die_area_um2,29300
cranberry_sic,excepted_endpoints,6566
cranberry_sic,exceptions,18
cranberry_sic,hold_slack_ns,0.009207
cranberry_sic,ir_drop_headroom_pct,0.196429
cranberry_sic,logic_power_headroom_mw,0.478699
cranberry_sic,max_delays_ns,10.889
cranberry_sic,period_ns,0.889
cranberry_sic,power_mw,69.5808
cranberry_sic,setup_slack_ns,0.036001
cranberry_sic,synth_cells,33666
cranberry_sic,timed_endpoints,36011
cranberry_sic,wire_length_um,288409
cranberry_sic-1g25,bench_stream_end_ns,62598.3
cranberry_sic-1g25,bench_stream_start_ns,15811.8
cranberry_sic-1g25,bench_symbol_cycles,17472
cranberry_sic-1g25,cell_area_headroom_um2,660.857
cranberry_sic-1g25,cell_area_um2,6299.14
cranberry_sic-1g25,core_area_um2,24891.9
cranberry_sic-1g25,die_area_um2,29300
cranberry_sic-1g25,excepted_endpoints,6566
cranberry_sic-1g25,exceptions,18
cranberry_sic-1g25,hold_slack_ns,0.007832
cranberry_sic-1g25,ir_drop_headroom_pct,0.419571
cranberry_sic-1g25,logic_power_headroom_mw,2.53202
cranberry_sic-1g25,max_delays_ns,10.8
cranberry_sic-1g25,period_ns,0.8
cranberry_sic-1g25,power_mw,74.9761
cranberry_sic-1g25,setup_slack_ns,0.031817
cranberry_sic-1g25,synth_cells,32476
cranberry_sic-1g25,timed_endpoints,36011
cranberry_sic-1g25,wire_length_um,275466
