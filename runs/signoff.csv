name,figure,value
sorong_bst,bench_cycles_per_block,128
sorong_bst,bench_latency_cycles,386
sorong_bst,cell_area_um2,12220.1
sorong_bst,core_area_um2,24573.8
sorong_bst,die_area_um2,25382.7
sorong_bst,excepted_endpoints,2343
sorong_bst,exceptions,20
sorong_bst,hold_slack_ns,0.010754
sorong_bst,max_delays_ns,10.889
sorong_bst,period_ns,0.889
sorong_bst,power_mw,106.643
sorong_bst,setup_slack_ns,0.007591
sorong_bst,synth_cells,74446
sorong_bst,timed_endpoints,51829
sorong_bst,wire_length_um,345094
sorong_bst_eco,bench_cycles_per_block,128
sorong_bst_eco,bench_latency_cycles,386
sorong_bst_eco,cell_area_um2,12217
sorong_bst_eco,core_area_um2,24573.8
sorong_bst_eco,die_area_um2,25382.7
sorong_bst_eco,excepted_endpoints,1428
sorong_bst_eco,exceptions,18
sorong_bst_eco,hold_slack_ns,0.007745
sorong_bst_eco,max_delays_ns,10.889
sorong_bst_eco,period_ns,0.889
sorong_bst_eco,power_mw,106.296
sorong_bst_eco,setup_slack_ns,0.012044
sorong_bst_eco,synth_cells,74820
sorong_bst_eco,timed_endpoints,51540
sorong_bst_eco,wire_length_um,346067
