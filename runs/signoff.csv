name,figure,value
cranberry_sic,bench_stream_end_ns,62542.3
cranberry_sic,bench_stream_start_ns,15811.8
cranberry_sic,bench_symbol_cycles,17472
cranberry_sic,cell_area_um2,6777.4
cranberry_sic,core_area_um2,24891.9
cranberry_sic,die_area_um2,29300
cranberry_sic,excepted_endpoints,6510
cranberry_sic,exceptions,18
cranberry_sic,hold_slack_ns,0.009156
cranberry_sic,max_delays_ns,10.889
cranberry_sic,period_ns,0.889
cranberry_sic,power_mw,76.3709
cranberry_sic,setup_slack_ns,0.03831
cranberry_sic,synth_cells,37036
cranberry_sic,timed_endpoints,35749
cranberry_sic,wire_length_um,281809
