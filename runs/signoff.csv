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
prd_eco1,bench_pass_cycles,1515
prd_eco1,bench_search_cycles,33173
prd_eco1,cell_area_um2,1.10191e+06
prd_eco1,core_area_um2,3.85909e+06
prd_eco1,die_area_um2,3.92112e+06
prd_eco1,excepted_endpoints,328
prd_eco1,exceptions,8
prd_eco1,hold_slack_ns,0.049464
prd_eco1,max_delays_ns,10.51
prd_eco1,period_ns,8.51
prd_eco1,power_mw,25.9699
prd_eco1,setup_slack_ns,0.051044
prd_eco1,synth_cells,121407
prd_eco1,timed_endpoints,28853
prd_eco1,wire_length_um,3.78389e+06
prd_eco2,bench_pass_cycles,1515
prd_eco2,bench_search_cycles,33173
prd_eco2,cell_area_um2,1.10194e+06
prd_eco2,core_area_um2,3.85909e+06
prd_eco2,die_area_um2,3.92112e+06
prd_eco2,excepted_endpoints,328
prd_eco2,exceptions,8
prd_eco2,hold_slack_ns,0.049775
prd_eco2,max_delays_ns,10.51
prd_eco2,period_ns,8.51
prd_eco2,power_mw,25.9687
prd_eco2,setup_slack_ns,0.051044
prd_eco2,synth_cells,121219
prd_eco2,timed_endpoints,28853
prd_eco2,wire_length_um,3.78421e+06
prd_eco3,bench_pass_cycles,1515
prd_eco3,bench_search_cycles,33173
prd_eco3,cell_area_um2,1.10221e+06
prd_eco3,core_area_um2,3.85909e+06
prd_eco3,die_area_um2,3.92112e+06
prd_eco3,excepted_endpoints,328
prd_eco3,exceptions,8
prd_eco3,hold_slack_ns,0.046685
prd_eco3,max_delays_ns,10.51
prd_eco3,period_ns,8.51
prd_eco3,power_mw,25.971
prd_eco3,setup_slack_ns,0.051043
prd_eco3,synth_cells,120081
prd_eco3,timed_endpoints,28853
prd_eco3,wire_length_um,3.78881e+06
prd_eco4,bench_pass_cycles,1515
prd_eco4,bench_search_cycles,33173
prd_eco4,cell_area_um2,1.10252e+06
prd_eco4,core_area_um2,3.85909e+06
prd_eco4,die_area_um2,3.92112e+06
prd_eco4,excepted_endpoints,328
prd_eco4,exceptions,8
prd_eco4,hold_slack_ns,0.048407
prd_eco4,max_delays_ns,10.51
prd_eco4,period_ns,8.51
prd_eco4,power_mw,25.9825
prd_eco4,setup_slack_ns,0.000725
prd_eco4,synth_cells,120375
prd_eco4,timed_endpoints,28853
prd_eco4,wire_length_um,3.80582e+06
prd_eco5,bench_pass_cycles,1515
prd_eco5,bench_search_cycles,33173
prd_eco5,cell_area_um2,1.10448e+06
prd_eco5,core_area_um2,3.85909e+06
prd_eco5,die_area_um2,3.92112e+06
prd_eco5,excepted_endpoints,332
prd_eco5,exceptions,8
prd_eco5,hold_slack_ns,0.051101
prd_eco5,max_delays_ns,10.51
prd_eco5,period_ns,8.51
prd_eco5,power_mw,26.0169
prd_eco5,setup_slack_ns,0.033348
prd_eco5,synth_cells,121436
prd_eco5,timed_endpoints,28865
prd_eco5,wire_length_um,3.82314e+06
prd_eco6,bench_pass_cycles,1515
prd_eco6,bench_search_cycles,33173
prd_eco6,cell_area_um2,1.10624e+06
prd_eco6,core_area_um2,3.85909e+06
prd_eco6,die_area_um2,3.92112e+06
prd_eco6,excepted_endpoints,332
prd_eco6,exceptions,8
prd_eco6,hold_slack_ns,0.051101
prd_eco6,max_delays_ns,10.51
prd_eco6,period_ns,8.51
prd_eco6,power_mw,25.6184
prd_eco6,setup_slack_ns,0.033289
prd_eco6,synth_cells,120614
prd_eco6,timed_endpoints,28921
prd_eco6,wire_length_um,3.83053e+06
prd_eco7,bench_pass_cycles,1515
prd_eco7,bench_search_cycles,33173
prd_eco7,cell_area_um2,1.11755e+06
prd_eco7,core_area_um2,3.85909e+06
prd_eco7,die_area_um2,3.92112e+06
prd_eco7,excepted_endpoints,332
prd_eco7,exceptions,8
prd_eco7,hold_slack_ns,0.051101
prd_eco7,max_delays_ns,10.51
prd_eco7,period_ns,8.51
prd_eco7,power_mw,25.6372
prd_eco7,setup_slack_ns,0.029453
prd_eco7,synth_cells,120614
prd_eco7,timed_endpoints,28921
prd_eco7,wire_length_um,3.8509e+06
prd_eco8,bench_pass_cycles,1515
prd_eco8,bench_search_cycles,33173
prd_eco8,cell_area_um2,1.11847e+06
prd_eco8,core_area_um2,3.85909e+06
prd_eco8,die_area_um2,3.92112e+06
prd_eco8,excepted_endpoints,340
prd_eco8,exceptions,8
prd_eco8,hold_slack_ns,0.051102
prd_eco8,max_delays_ns,10.51
prd_eco8,period_ns,8.51
prd_eco8,power_mw,25.6546
prd_eco8,setup_slack_ns,0.014921
prd_eco8,synth_cells,121589
prd_eco8,timed_endpoints,28929
prd_eco8,wire_length_um,3.86082e+06
