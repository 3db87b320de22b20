name,figure,value
prd,bench_pass_cycles,1515
prd,bench_search_cycles,33173
prd,cell_area_um2,1.10165e+06
prd,core_area_um2,3.85909e+06
prd,die_area_um2,3.92112e+06
prd,excepted_endpoints,328
prd,exceptions,8
prd,hold_slack_ns,0.043745
prd,max_delays_ns,10.51
prd,period_ns,8.51
prd,power_mw,25.9616
prd,setup_slack_ns,0.051043
prd,synth_cells,121854
prd,timed_endpoints,28853
prd,wire_length_um,3.77751e+06
