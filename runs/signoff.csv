name,figure,value
wcb_bank,bench_load_pass_cycles,8
wcb_bank,bench_store_gbytes_per_s,86.4
wcb_bank,cell_area_um2,7121.7
wcb_bank,core_area_um2,16224.6
wcb_bank,die_area_um2,16782.2
wcb_bank,excepted_endpoints,768
wcb_bank,exceptions,6
wcb_bank,hold_slack_ns,0.008153
wcb_bank,max_delays_ns,4.7407
wcb_bank,period_ns,0.7407
wcb_bank,power_mw,141.344
wcb_bank,setup_slack_ns,0.00386
wcb_bank,synth_cells,33331
wcb_bank,timed_endpoints,58771
wcb_bank,wire_length_um,432488
wcb_top,bench_load_pass_cycles,8
wcb_top,bench_store_gbytes_per_s,86.4
wcb_top,cell_area_um2,16027.7
wcb_top,core_area_um2,106174
wcb_top,die_area_um2,107052
wcb_top,excepted_endpoints,936
wcb_top,exceptions,13
wcb_top,hold_slack_ns,0.005759
wcb_top,max_delays_ns,14.7407
wcb_top,period_ns,0.7407
wcb_top,power_mw,601.11
wcb_top,setup_slack_ns,0.01107
wcb_top,synth_cells,54912
wcb_top,timed_endpoints,121223
wcb_top,wire_length_um,967189
