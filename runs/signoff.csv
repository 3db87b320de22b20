name,figure,value
prd,bench_pass_cycles,1515
prd,bench_search_cycles,33173
prd,cell_area_um2,1.17093e+06
prd,core_area_um2,3.85909e+06
prd,die_area_um2,3.92112e+06
prd,excepted_endpoints,328
prd,exceptions,8
prd,hold_slack_ns,0.085541
prd,max_delays_ns,10.51
prd,period_ns,8.51
prd,power_mw,28.8045
prd,setup_slack_ns,-0.403787
prd,synth_cells,121089
prd,timed_endpoints,28603
prd,wire_length_um,3.7131e+06
