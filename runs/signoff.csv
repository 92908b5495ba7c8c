name,figure,value
osorno_rce,bench_symbols_per_cycle,25
osorno_rce,cell_area_um2,4344.65
osorno_rce,core_area_um2,64276.2
osorno_rce,die_area_um2,65406.3
osorno_rce,excepted_endpoints,1964
osorno_rce,exceptions,12
osorno_rce,hold_slack_ns,0.003077
osorno_rce,max_delays_ns,0.888
osorno_rce,period_ns,0.888
osorno_rce,power_mw,85.6241
osorno_rce,setup_slack_ns,0.036031
osorno_rce,synth_cells,22078
osorno_rce,timed_endpoints,27438
osorno_rce,wire_length_um,422631
rce_lane,bench_symbols_per_cycle,25
rce_lane,cell_area_um2,4918.26
rce_lane,core_area_um2,8873.27
rce_lane,die_area_um2,9308.81
rce_lane,excepted_endpoints,780
rce_lane,exceptions,8
rce_lane,hold_slack_ns,0.003568
rce_lane,max_delays_ns,0.888
rce_lane,period_ns,0.888
rce_lane,power_mw,6.9089
rce_lane,setup_slack_ns,0.029509
rce_lane,synth_cells,25329
rce_lane,timed_endpoints,29362
rce_lane,wire_length_um,197192
