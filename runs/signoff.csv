name,figure,value
wcb_bank,bench_load_pass_cycles,8
wcb_bank,bench_store_gbytes_per_s,86.4
wcb_bank,cell_area_um2,7012.15
wcb_bank,core_area_um2,16164
wcb_bank,die_area_um2,16720.6
wcb_bank,excepted_endpoints,708
wcb_bank,exceptions,6
wcb_bank,hold_slack_ns,0.004265
wcb_bank,max_delays_ns,4.7407
wcb_bank,period_ns,0.7407
wcb_bank,power_mw,141.438
wcb_bank,setup_slack_ns,0.00839
wcb_bank,synth_cells,32494
wcb_bank,timed_endpoints,58431
wcb_bank,wire_length_um,425793
wcb_top,bench_load_pass_cycles,8
wcb_top,bench_store_gbytes_per_s,86.4
wcb_top,cell_area_um2,15511
wcb_top,core_area_um2,105891
wcb_top,die_area_um2,106767
wcb_top,excepted_endpoints,936
wcb_top,exceptions,13
wcb_top,hold_slack_ns,0.005558
wcb_top,max_delays_ns,14.7407
wcb_top,period_ns,0.7407
wcb_top,power_mw,600.153
wcb_top,setup_slack_ns,0.014932
wcb_top,synth_cells,54818
wcb_top,timed_endpoints,121219
wcb_top,wire_length_um,952350
