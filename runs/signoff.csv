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
