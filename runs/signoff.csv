name,figure,value
cranberry_sic,bench_stream_end_ns,62542.3
cranberry_sic,bench_stream_start_ns,15811.8
cranberry_sic,bench_symbol_cycles,17472
cranberry_sic,cell_area_um2,6298.31
cranberry_sic,core_area_um2,24891.9
cranberry_sic,die_area_um2,29300
cranberry_sic,excepted_endpoints,6510
cranberry_sic,exceptions,18
cranberry_sic,hold_slack_ns,0.009335
cranberry_sic,max_delays_ns,10.889
cranberry_sic,period_ns,0.889
cranberry_sic,power_mw,69.5757
cranberry_sic,setup_slack_ns,0.033618
cranberry_sic,synth_cells,32479
cranberry_sic,timed_endpoints,35867
cranberry_sic,wire_length_um,283618
