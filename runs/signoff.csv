name,figure,value
osorno_rce,bench_symbols_per_cycle,25
osorno_rce,cell_area_um2,4327.64
osorno_rce,core_area_um2,64276.2
osorno_rce,die_area_um2,65406.3
osorno_rce,excepted_endpoints,11660
osorno_rce,exceptions,13
osorno_rce,hold_slack_ns,0.004047
osorno_rce,max_delays_ns,0.888
osorno_rce,period_ns,0.888
osorno_rce,power_mw,85.9923
osorno_rce,setup_slack_ns,0.032983
osorno_rce,synth_cells,21636
osorno_rce,timed_endpoints,32318
osorno_rce,wire_length_um,400184
rce_lane,bench_symbols_per_cycle,25
rce_lane,cell_area_um2,5000.01
rce_lane,core_area_um2,8873.27
rce_lane,die_area_um2,9308.81
rce_lane,excepted_endpoints,15180
rce_lane,exceptions,9
rce_lane,hold_slack_ns,0.004091
rce_lane,max_delays_ns,0.888
rce_lane,period_ns,0.888
rce_lane,power_mw,7.07118
rce_lane,setup_slack_ns,0.017461
rce_lane,synth_cells,25355
rce_lane,timed_endpoints,36570
rce_lane,wire_length_um,207434
