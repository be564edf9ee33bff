name,figure,value
dfe_engine,cell_area_um2,693431
dfe_engine,core_area_um2,1.59603e+06
dfe_engine,die_area_um2,1.63488e+06
dfe_engine,excepted_endpoints,438
dfe_engine,exceptions,5
dfe_engine,hold_slack_ns,0.073015
dfe_engine,max_delays_ns,7.3
dfe_engine,period_ns,7.3
dfe_engine,power_mw,37.0791
dfe_engine,setup_slack_ns,0
dfe_engine,synth_cells,38117
dfe_engine,timed_endpoints,28067
dfe_engine,wire_length_um,2.13996e+06
dfe_top,bench_throughput_msym_s,81.85
dfe_top,cell_area_um2,1.41443e+06
dfe_top,core_area_um2,1.58321e+07
dfe_top,die_area_um2,1.59753e+07
dfe_top,excepted_endpoints,8170
dfe_top,exceptions,15
dfe_top,hold_slack_ns,0.109148
dfe_top,max_delays_ns,7.3
dfe_top,period_ns,7.3
dfe_top,power_mw,194.456
dfe_top,setup_slack_ns,0.417035
dfe_top,synth_cells,43242
dfe_top,timed_endpoints,82011
dfe_top,wire_length_um,5.74631e+06
