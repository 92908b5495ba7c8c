name,figure,value
rce_lane,bench_symbols_per_cycle,25
rce_lane,cell_area_um2,5060.4
rce_lane,core_area_um2,8873.27
rce_lane,die_area_um2,9308.81
rce_lane,excepted_endpoints,780
rce_lane,exceptions,8
rce_lane,hold_slack_ns,0.008374
rce_lane,max_delays_ns,0.941
rce_lane,period_ns,0.941
rce_lane,power_mw,6.89449
rce_lane,setup_slack_ns,0.047468
rce_lane,synth_cells,25628
rce_lane,timed_endpoints,29322
rce_lane,wire_length_um,197514
