name,figure,value
wcb_bank,bench_load_pass_cycles,8
wcb_bank,bench_store_gbytes_per_s,86.4
wcb_bank,cell_area_um2,6994.73
wcb_bank,core_area_um2,16164
wcb_bank,die_area_um2,16720.6
wcb_bank,excepted_endpoints,1406
wcb_bank,exceptions,5
wcb_bank,hold_slack_ns,0.006405
wcb_bank,max_delays_ns,4.7407
wcb_bank,period_ns,0.7407
wcb_bank,power_mw,140.861
wcb_bank,setup_slack_ns,0.011853
wcb_bank,synth_cells,32494
wcb_bank,timed_endpoints,58431
wcb_bank,wire_length_um,428572
wcb_top,bench_load_pass_cycles,8
wcb_top,bench_store_gbytes_per_s,86.4
wcb_top,cell_area_um2,16420.5
wcb_top,core_area_um2,104758
wcb_top,die_area_um2,105627
wcb_top,excepted_endpoints,936
wcb_top,exceptions,13
wcb_top,hold_slack_ns,-0.309841
wcb_top,max_delays_ns,4.7407
wcb_top,period_ns,0.7407
wcb_top,power_mw,36.922
wcb_top,setup_slack_ns,-0.018033
wcb_top,synth_cells,54471
wcb_top,timed_endpoints,121221
wcb_top,wire_length_um,1.12639e+06
