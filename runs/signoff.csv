name,figure,value
prd,bench_pass_cycles,1515
prd,bench_search_cycles,33173
prd,cell_area_um2,1.19558e+06
prd,core_area_um2,3.85909e+06
prd,die_area_um2,3.92112e+06
prd,excepted_endpoints,328
prd,exceptions,8
prd,hold_slack_ns,0.094347
prd,max_delays_ns,10.51
prd,period_ns,8.51
prd,power_mw,36.9738
prd,setup_slack_ns,-2.25529
prd,synth_cells,113025
prd,timed_endpoints,30059
prd,wire_length_um,3.74742e+06
