name,figure,value
osorno_rce,bench_symbols_per_cycle,25
osorno_rce,cell_area_um2,4394.88
osorno_rce,core_area_um2,64276.2
osorno_rce,die_area_um2,65406.3
osorno_rce,excepted_endpoints,1964
osorno_rce,exceptions,12
osorno_rce,hold_slack_ns,0.002609
osorno_rce,max_delays_ns,0.888
osorno_rce,period_ns,0.888
osorno_rce,power_mw,85.9475
osorno_rce,setup_slack_ns,0.025319
osorno_rce,synth_cells,22078
osorno_rce,timed_endpoints,27434
osorno_rce,wire_length_um,423806
rce_lane,bench_symbols_per_cycle,25
rce_lane,cell_area_um2,4999.02
rce_lane,core_area_um2,8873.27
rce_lane,die_area_um2,9308.81
rce_lane,excepted_endpoints,780
rce_lane,exceptions,8
rce_lane,hold_slack_ns,0.005931
rce_lane,max_delays_ns,0.888
rce_lane,period_ns,0.888
rce_lane,power_mw,6.9909
rce_lane,setup_slack_ns,0.031938
rce_lane,synth_cells,25329
rce_lane,timed_endpoints,29366
rce_lane,wire_length_um,198059
