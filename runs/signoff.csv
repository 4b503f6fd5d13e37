name,figure,value
rast,bench_stall_cycles,0
rast,bench_sustained_columns,2048
rast,bench_sustained_end_ns,61935
rast,bench_sustained_start_ns,20940
rast,bench_sweep_ns,163823
rast,bench_tall_burst_stall_cycles,6
rast,cell_area_um2,904515
rast,core_area_um2,7.44094e+06
rast,die_area_um2,7.5647e+06
rast,excepted_endpoints,1950
rast,exceptions,10
rast,hold_slack_ns,0.077814
rast,max_delays_ns,50
rast,period_ns,10
rast,power_mw,38.5726
rast,setup_slack_ns,2.24867
rast,synth_cells,33581
rast,timed_endpoints,38408
rast,wire_length_um,3.11343e+06
rast_125,bench_stall_cycles,0
rast_125,bench_sustained_columns,2048
rast_125,bench_sustained_end_ns,49612
rast_125,bench_sustained_start_ns,16816
rast_125,bench_sweep_ns,131063
rast_125,bench_tall_burst_stall_cycles,6
rast_125,cell_area_um2,929873
rast_125,core_area_um2,7.44094e+06
rast_125,die_area_um2,7.5647e+06
rast_125,excepted_endpoints,1950
rast_125,exceptions,10
rast_125,hold_slack_ns,0.073915
rast_125,max_delays_ns,48
rast_125,period_ns,8
rast_125,power_mw,52.2766
rast_125,setup_slack_ns,0.565434
rast_125,synth_cells,33434
rast_125,timed_endpoints,38868
rast_125,wire_length_um,3.14881e+06
rast_125_b,bench_stall_cycles,0
rast_125_b,bench_sustained_columns,2048
rast_125_b,bench_sustained_end_ns,49612
rast_125_b,bench_sustained_start_ns,16816
rast_125_b,bench_sweep_ns,131063
rast_125_b,bench_tall_burst_stall_cycles,6
rast_125_b,cell_area_um2,929873
rast_125_b,core_area_um2,7.44094e+06
rast_125_b,die_area_um2,7.5647e+06
rast_125_b,excepted_endpoints,1958
rast_125_b,exceptions,10
rast_125_b,hold_slack_ns,0.074288
rast_125_b,max_delays_ns,48
rast_125_b,period_ns,8
rast_125_b,power_mw,52.2984
rast_125_b,setup_slack_ns,0.565435
rast_125_b,synth_cells,33575
rast_125_b,timed_endpoints,38884
rast_125_b,wire_length_um,3.17345e+06
rast_b,bench_stall_cycles,0
rast_b,bench_sustained_columns,2048
rast_b,bench_sustained_end_ns,61935
rast_b,bench_sustained_start_ns,20940
rast_b,bench_sweep_ns,163823
rast_b,bench_tall_burst_stall_cycles,6
rast_b,cell_area_um2,904515
rast_b,core_area_um2,7.44094e+06
rast_b,die_area_um2,7.5647e+06
rast_b,excepted_endpoints,1958
rast_b,exceptions,10
rast_b,hold_slack_ns,0.078057
rast_b,max_delays_ns,50
rast_b,period_ns,10
rast_b,power_mw,38.587
rast_b,setup_slack_ns,2.25033
rast_b,synth_cells,33653
rast_b,timed_endpoints,38424
rast_b,wire_length_um,3.13941e+06
rast_s,bench_stall_cycles,0
rast_s,bench_sustained_columns,2048
rast_s,bench_sustained_end_ns,61935
rast_s,bench_sustained_start_ns,20940
rast_s,bench_sweep_ns,163823
rast_s,bench_tall_burst_stall_cycles,6
rast_s,cell_area_um2,910341
rast_s,core_area_um2,6.13944e+06
rast_s,die_area_um2,6.2492e+06
rast_s,excepted_endpoints,1950
rast_s,exceptions,10
rast_s,hold_slack_ns,0.013259
rast_s,max_delays_ns,50
rast_s,period_ns,10
rast_s,power_mw,38.7347
rast_s,setup_slack_ns,2.05055
rast_s,synth_cells,33581
rast_s,timed_endpoints,38376
rast_s,wire_length_um,3.0981e+06
rast_s_b,bench_stall_cycles,0
rast_s_b,bench_sustained_columns,2048
rast_s_b,bench_sustained_end_ns,61935
rast_s_b,bench_sustained_start_ns,20940
rast_s_b,bench_sweep_ns,163823
rast_s_b,bench_tall_burst_stall_cycles,6
rast_s_b,cell_area_um2,910341
rast_s_b,core_area_um2,6.13944e+06
rast_s_b,die_area_um2,6.2492e+06
rast_s_b,excepted_endpoints,1958
rast_s_b,exceptions,10
rast_s_b,hold_slack_ns,0.013477
rast_s_b,max_delays_ns,50
rast_s_b,period_ns,10
rast_s_b,power_mw,38.7507
rast_s_b,setup_slack_ns,2.05042
rast_s_b,synth_cells,33653
rast_s_b,timed_endpoints,38392
rast_s_b,wire_length_um,3.12359e+06
