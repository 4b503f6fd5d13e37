name,figure,value
rast,bench_stall_cycles,0
rast,bench_sustained_columns,2048
rast,bench_sustained_end_ns,61935
rast,bench_sustained_start_ns,20940
rast,cell_area_um2,946360
rast,core_area_um2,7.44094e+06
rast,die_area_um2,7.5647e+06
rast,excepted_endpoints,1956
rast,exceptions,10
rast,hold_slack_ns,0.072813
rast,max_delays_ns,50
rast,period_ns,10
rast,power_mw,42.4343
rast,setup_slack_ns,2.1781
rast,synth_cells,33612
rast,timed_endpoints,38874
rast,wire_length_um,3.19019e+06
