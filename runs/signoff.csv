name,figure,value
osorno_rce,bench_symbols_per_cycle,25
osorno_rce,cell_area_um2,4132.92
osorno_rce,core_area_um2,64276.2
osorno_rce,die_area_um2,65406.3
osorno_rce,excepted_endpoints,1964
osorno_rce,exceptions,12
osorno_rce,hold_slack_ns,0.003699
osorno_rce,max_delays_ns,0.941
osorno_rce,period_ns,0.941
osorno_rce,power_mw,83.6852
osorno_rce,setup_slack_ns,0.067522
osorno_rce,synth_cells,21077
osorno_rce,timed_endpoints,26636
osorno_rce,wire_length_um,384999
osorno_rce_eco1,bench_symbols_per_cycle,25
osorno_rce_eco1,cell_area_um2,4135.37
osorno_rce_eco1,core_area_um2,64276.2
osorno_rce_eco1,die_area_um2,65406.3
osorno_rce_eco1,excepted_endpoints,1964
osorno_rce_eco1,exceptions,12
osorno_rce_eco1,hold_slack_ns,0.003647
osorno_rce_eco1,max_delays_ns,0.941
osorno_rce_eco1,period_ns,0.941
osorno_rce_eco1,power_mw,83.6894
osorno_rce_eco1,setup_slack_ns,0.067081
osorno_rce_eco1,synth_cells,21094
osorno_rce_eco1,timed_endpoints,26636
osorno_rce_eco1,wire_length_um,386385
rce_lane,bench_symbols_per_cycle,25
rce_lane,cell_area_um2,4899.29
rce_lane,core_area_um2,8873.27
rce_lane,die_area_um2,9308.81
rce_lane,excepted_endpoints,780
rce_lane,exceptions,8
rce_lane,hold_slack_ns,0.004091
rce_lane,max_delays_ns,0.941
rce_lane,period_ns,0.941
rce_lane,power_mw,6.64239
rce_lane,setup_slack_ns,0.03629
rce_lane,synth_cells,25628
rce_lane,timed_endpoints,29356
rce_lane,wire_length_um,198466
